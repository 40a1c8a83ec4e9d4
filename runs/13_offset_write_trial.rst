.. ============================================================================
.. 13_offset_write_trial.rst  Trial layout with the fix for finding V14
.. ============================================================================

###############################################
Run 13: trial layout with the fix for V14
###############################################

The fix for review finding V14 (doc/design_review.rst, section 2) changes the finger's
exported delay and the code unit's port gate. It passed every bench run, and it was
taken through the flow on top of commit 9895de6 to see whether it could join the
signed-off layout. It was not kept.

===========================  ===========  ===========
Figure                       run 09       run 13
===========================  ===========  ===========
Placed WNS (ns)              +0.520       -1.035
After the tree (ns)          +0.605       +0.083
Routed WNS (ns)              +0.527       +0.595
Routed hold (ns)             +0.077       +0.059
Idle share of full load      15.7%        16.1%
Partial share of full load   35.6%        35.8%
===========================  ===========  ===========

The placed slack missed its target on the path from u_regs.ch_cfg[47] to the length
copy of u_mrc[3], in the far corner of the die. Placement repair had buffered the two
millimetres of wire with three sg13g2_buf_1 cells of about 2 ns each, and the tree
stage's repair closed it. The same path had no violation on the placement of run 09,
so the copy that run 09 added is sound, but the wire to the far MRCs is long enough for
a poor buffering to miss by a nanosecond. A registered copy of ch_cfg beside each pair
of MRCs, loaded at t1 like the register block's own, would take the wire out of the
cycle.

The fix also has no testbench run yet, since the stimulus cannot place a register
write in a chosen cycle of a strobe. V14 stays open with the fix described.
