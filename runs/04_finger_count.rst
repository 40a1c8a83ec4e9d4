.. ============================================================================
.. 04_finger_count.rst  Choice of FINGERS from the lean RTL
.. ============================================================================

##########################
Run 04: choice of FINGERS
##########################

The lean RTL (commit 5871532) was synthesized with the project's synthesis script at
the slow corner for six, seven and eight fingers. The placed count is estimated as the
synthesized count plus about 12% for scan, hold cells on the SRAM inputs, repair
buffers and the clock trees.

==========  ===================  ======================  =======================
FINGERS     Synthesized cells    Area incl. SRAM (um2)   Estimated placed cells
==========  ===================  ======================  =======================
6           41,252               1,107,528               46,000
7           45,182               1,193,064               51,000
8           49,283               1,280,970               55,000
==========  ===================  ======================  =======================

Six fingers come nearest 30,000, so FINGERS = 6 (commit bdb7b3d), the lower end of
the range the architects accept. The routed block of run 06 then held 53,372 cells
against 41,750 synthesized, a growth of 28% rather than 12%, which does not change the
choice. The block is still about 50% above the requirement's
30,000 cells. About 7,000 cells go to the written flags and close logic of the four
MRCs, and about 1,000 flops of each finger are accumulator, job and status storage.
Every budget that depends on FINGERS is derived again for six in the specification.
