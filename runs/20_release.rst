.. ============================================================================
.. 20_release.rst  Release run of release 1.0
.. ============================================================================

###################################
Run 20: release run of release 1.0
###################################

The release run is ``make signoff`` on a clean checkout of commit 7fdf4a3, with the
build folder linked to an empty folder, at ten sign-off threads
(``SIGNOFF_CORES=10 make signoff``). It built the layout from synthesis to GDS, wrote
the hand-off views, ran the whole sign-off without --record, and then the project's own
checks. It took 43 minutes 15 seconds and ended with exit 0. The verdict line was:

::

   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 17 figures with runs/signoff.csv from run 19 and passed. The
flow at 7fdf4a3 adds the supply connections of commit 1c3e0c0 to the flow of run 18, and
its layout came out slightly different (55,226 placed cells against 55,202, placed slack
+0.286 ns as in run 18). The project's own checks gave the results below.

===================================  ==============================================
Check                                Result
===================================  ==============================================
make scan-shift                      PASS, all eight chains (11,075 flops, 4 lockups)
make four-state                      BENCH PASS, idle run on the placed netlist
make gating                          PASS, 99.64% (28 ungated on core_clk, 12 on axi_clk)
make power-final                     PASS, idle 14.49%, partial 35.43% of 4.794 mW
make check-views                     VIEWS PASS, worst difference 1.9 ps of 20 ps
===================================  ==============================================

The main sign-off figures against run 19 are listed below.

==================================  ====================  ====================
Figure                              Run 19                Run 20
==================================  ====================  ====================
Setup slack, func / shift, slow     +0.544 / +2.470 ns    +0.569 / +2.712 ns
Hold slack, func / shift, fast      +0.079 / +0.079 ns    +0.066 / +0.066 ns
Clock skew / latency (core_clk)     0.583 / 2.274 ns      0.570 / 2.269 ns
Port skew                           0.367 ns              0.349 ns
Clock slew at register pins         118 ps                125 ps
Static IR drop                      0.45% (5.43 mV)       0.38% (4.52 mV)
DRC markers / router violations     0 / 0                 0 / 0
Line / branch coverage              99.7% / 98.2%         99.7% / 98.2%
Mutants, all / control              93% / 85%             93% / 85%
Placed cells / utilization          55,202 / 68.0%        55,226 / 68.2%
Bench simulation time               26.6 s                26.2 s
==================================  ====================  ====================

The DRC deck's extra rules and the density rules were not run, as in every whole run
of this block. The CI run at the same commit (.ci/run with an empty HOME and five
sign-off threads, beside this run) passed in 1,358 s.
