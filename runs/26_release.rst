.. ============================================================================
.. 26_release.rst  Release run of release 1.1
.. ============================================================================

###################################
Run 26: release run of release 1.1
###################################

The release run is ``make signoff`` on a clean checkout of commit 691a0fa, with an empty
build folder, at ten sign-off threads (``SIGNOFF_CORES=10 make signoff``). It built the
layout from synthesis to GDS, wrote the hand-off views, ran the whole sign-off at its
release bars (``signoff run --release``: the gate bench does not count and no item may
stand open), and then the project's own checks. It took 52 minutes 9 seconds and ended
with exit 0. The verdict line was:

::

   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF is the same, byte for byte, as that of run 24, so the recovery table of
run 24 holds for this layout, and run 25's DRC with the extra rules ran on it. The
record check compared 17 figures with runs/signoff.csv, written from run 24, and passed.
The project's own checks gave the results below.

===================================  ==============================================
Check                                Result
===================================  ==============================================
make scan-shift                      PASS, all eight chains (11,075 flops, 4 lockups)
make four-state                      BENCH PASS, idle run on the placed netlist
make gating                          PASS, 99.64% (28 ungated on core_clk, 12 on
                                     axi_clk, the 432 spare cells left out)
make power-final                     PASS, idle 14.63%, partial 34.35% of 4.575 mW
make check-views                     VIEWS PASS, worst difference 1.8 ps of 20 ps
floorplan check (CI step, run on     PASS on the placed and the routed DEF, 17
this build afterwards)               regions, 0 named cells outside their region
===================================  ==============================================

The main sign-off figures against the release run of release 1.0 are listed below.

==================================  ====================  ====================
Figure                              Run 20 (1.0)          Run 26 (1.1)
==================================  ====================  ====================
Setup slack, func / shift, slow     +0.569 / +2.712 ns    +1.199 / +4.991 ns
Hold slack, func / shift, fast      +0.066 / +0.066 ns    +0.077 / +0.077 ns
Clock skew / latency (core_clk)     0.570 / 2.269 ns      0.331 / 2.021 ns
Port skew                           0.349 ns              0.175 ns
Clock slew at register pins         125 ps                102 ps
Static IR drop                      0.38% (4.52 mV)       0.55% (6.64 mV)
DRC markers / router violations     0 / 0                 0 / 0
Routed signal wire                  4.735 m               4.311 m
Line / branch coverage              99.7% / 98.2%         99.7% / 98.2%
Mutants, all / control              93% / 85% with the    90% / 75%, own bench
                                    gate bench            alone (release bars)
Placed cells / utilization          55,226 / 68.2%        53,543 / 68.0%
Bench simulation time               26.2 s                25.4 s
==================================  ====================  ====================

At the release bars the mutation check counts the design's own bench alone. It caught
90% of the drawn mutants and 75% of the control set, against bars of 85% and 70%.
Its survivors are 9, 13 and 17 in the drawn set and 92, 97, 98, 100 and 112 in the
control set. Survivors 9, 13, 100 and 112 show at no port, for the reasons of run 15.
Survivors 17, 97 and 98 change only clock-gate enables (a finger's read-hit term, the
MRC's unit enable and busy term), which the gate bench catches with its probes inside
the design but which does not count at a release. Survivor 92 is the MRC replacement
test of run 21, still without a test, since the testbench is held fixed for this
release. The rtl check rests 182 of 34,173 compare points on random cycles.

The DRC deck's extra rules were left out of this run, as at every release of over
10,000 cells, and run 25 ran them on the same layout. Density was not checked. The CI
run at commit d802836 (.ci/run with an empty HOME and five sign-off threads, beside
run 24) passed in 1,438 s.
