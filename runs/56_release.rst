.. ============================================================================
.. 56_release.rst  Release run of release 2.2
.. ============================================================================

###############################
Run 56: release run of 2.2
###############################

Run 56 is the release run of release 2.2: ``make signoff`` with SIGNOFF_CORES=5 on a
clean checkout of commit b420850 with an empty build folder, in 81 min 36 s. CI ran
beside it on the same commit, and for the first hour the runs of the DRC deck's extra
rules (run 54). For each grade side by side, the run synthesized the RTL at the grade's
clock, built the layout, wrote the hand-off views, ran the whole sign-off at the release
bars and then the own checks on the routed netlist.

Both routed DEFs are those of run 51 byte for byte, so the figures, classes and
comparisons of run 51 hold for the release. The GDS files differ from those of run 51
only in their time stamps (run 54).

::

   f4299c1d1fe3e5737402d2504b0eb890fe5abb3fab505a7f9bcfb1099b598ac9  build/td_rake/final.def
   4568767b5b5852911a46834979327bd5c7d7ef58f71edeb7d58aa49319b57539  build/td_rake_160/final.def

Both grades passed with 30 checks, record among them against the figures of run 51:

::

   PASS  mutants      2 of 2 items passed, 3609 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 2897 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of the two grades are listed below.

====================================  ======================  ======================
Figure                                td_rake, 140 MHz        td_rake_160, 160 MHz
====================================  ======================  ======================
Setup func / shift, slow corner       +0.620 / +3.313 ns      +0.280 / +3.821 ns
Hold func / shift, fast corner        +0.096 / +0.096 ns      +0.094 / +0.057 ns
IR drop, worst rail                   0.60%                   0.53%
DRC markers, LVS                      0, passed               0, passed
Mutants, all / control                86.7% / 80%             86.7% / 80%
Line / branch coverage                99.7% / 98.9%           99.7% / 98.9%
Twelve bench runs                     31.9 s                  31.1 s
====================================  ======================  ======================

The bench figure is the sign-off command's own time for the twelve runs, beside the other
runs of the machine. At the release bars the mutation check leaves survivors 9, 10, 18,
27, 92, 96, 97 and 112 in both grades, and the README gives the test or reason of each.

The own checks passed on both routed netlists: scan shift through all eight chains, the
four-state idle run, gating 99.59% (28 ungated core_clk and 18 ungated axi_clk flops),
power (idle 12.55% and 13.42%, partial 32.62% and 33.39% of 4.506 and 4.669 mW), the
idle groups summing to the power report, check-views (3.7 ps and 1.7 ps), the LEF's 192
pins equal to release 1.1 by name, shape, layer, direction, use and order (antenna areas
differ on 173 and 180 pins), the pin buffers (15.9 and 14.7 um, 15.5 and 14.6 um), the
reset sweep and the three power-on orders on the routed netlist, the symbol port's clear
at the second edge (+2.393 ns and +0.495 ns), the path classes, the clock trace and the
reset widths at each grade's period. make exited with status 0.

CI (.ci/run on a fresh clone with an empty HOME, three sign-off threads) passed at the
same commit in 2,650 s beside the release run and the two DRC runs, with the load of the
machine at about 16 on 15 cores. Run again on the same commit with the machine to itself
(15 sign-off threads) it passed in 1,225 s, 25 s over its aim of 20 minutes. Both CI runs
printed the floorplan check's waiver of the start utilization with spares (55.03% and
55.02%).
