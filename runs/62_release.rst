.. ============================================================================
.. 62_release.rst  First release run of release 2.4
.. ============================================================================

###########################################
Run 62: first release run of 2.4, and CI
###########################################

``make signoff`` on a clean checkout of commit 9a44ebd with an empty build folder
(SIGNOFF_CORES=5, 2,165 s), and beside it ``.ci/run`` in another clean checkout of the
same commit with an empty HOME (SIGNOFF_CORES=4). The release run built both grades
from RTL, ran the sign-off of both configurations at the release bars and the own
checks on each routed netlist. The routed DEFs are those of run 61 byte for byte:

::

   0b4c9b69a6ccf38b25ec4c93f2530d9c845901615b7af857ce1d065f5b65f661  td_rake/final.def
   b5a9788efc0b9b397a04fa226dd48d806ffedf1493ee1c0e04f2eb55112df653  td_rake_160/final.def

Sign-off
========

Both grades printed the same verdict:

::

   FAIL  mutants      1 of 2 items passed, 1893 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures of run 61 and passed. The draw over all modules
left survivors 9, 10, 12, 19, 26 and 28, and the draw of control logic 92, 96, 97 and
112 (80%, bar 70%). The new file rtl/rake_delay.sv takes one mutant of the draw, so
the mutants after it are numbered one higher than in release 2.3: 19, 26 and 28 are
the survivors 18, 25 and 27 of run 59. Survivor 12 is new:

::

   survivor 12 (all): rtl/rake_delay.sv:20: u_axi.u_ready_cut.chain[1] stuck at 1 at pin A of u_axi.u_ready_cut.g_stage[1].u_cell

With the delay line's middle input stuck at 1 the ready outputs no longer fall with
axi_rst_n, while the request still sees the fall, so a ready stays shown for up to a
period after the fall and the port shows a transfer that the slave does not take. The
locked bench never lets axi_rst_n fall while the port shows a ready: each of its AXI
resets comes 0.3 periods after a handshake has completed. Its twelve runs are the most
that the check allows, and its file is locked, so the design's own bench cannot take
the case. make axi-reset-fall catches the mutant (a copy of 9a44ebd with the line's
middle input tied to 1):

::

   ERROR: a ready is shown at E0, 3.0 ns after the fall
   master 0: FILTER_ALPHA reads 0x00000040
   ERROR: a ready is shown at E0, 3.0 ns after the fall
   master 1: FILTER_ALPHA reads 0x00000040
   AXI RESET FALL FAIL

CI's mutants run at the working bars, where the gate bench counts, caught 25 of 30 with
survivors 9, 10, 12, 26 and 28 (83.3%, bar 85%), and the check stood open under the
pending row instead of passing as in release 2.3. Commit 3b40661 makes the fall bench
an extra bench of the sign-off configuration, which counts at the working bars and not
at the release bars (run 63).

Own checks
==========

Every own check passed in both grades, with the figures of run 61 (the reports of make
reset-fall-axi, reset-clear and reset-clear-axi are equal byte for byte, and the power
figures are the same).

CI
==

CI failed (exit 2) on make equiv in both grades: the proof of the placed netlist against
the RTL gave no answer within 50 s, as it found no pairing of the registers (the
equivalence tool's words are in tools/README.rst). The same job proves the placed
netlist of release 2.3 (381e8a6) in 37 s. With both resets named and held low for four
cycles (140 MHz only) there was still no answer after 11 minutes. The
synthesized netlist proves against the RTL, and the placed netlist against the
synthesized one, each in under a minute in both grades; commit 968345d makes make
equiv these two steps. A copy of the placed netlist with one nand2 made a nor2 fails
the second step (not equivalent, exit 1). Every other step of CI passed, the floorplan
check of the 160 MHz grade with its waiver, except mutants, which stood open under the
pending row (above).
