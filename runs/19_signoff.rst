.. ============================================================================
.. 19_signoff.rst  Whole sign-off run on the final layout
.. ============================================================================

###########################################
Run 19: whole sign-off on the final layout
###########################################

The whole sign-off ran with --record on the layout of run 18 (commit d9ebc88) at commit
8c1d2d7, which adds the [[retimed]] entry of run 17 to the configuration. It ran at
twelve threads in 32 minutes, beside a CI run, and printed SIGNOFF PASS with 29 checks
passed and frozen, rebuilt, levels, faults and record not applicable. The figures were
written to runs/signoff.csv, and runs/signoff_excerpt.rst holds the verdict lines. The
project's own checks ran on the same layout: scan shift through all eight chains, the
four-state idle run, gating (99.64%), power (idle 14.54%, partial 35.46% of full load)
and the read-back of the views (worst difference 2.0 ps against 20 ps) all passed, and
make equiv proved the placed netlist equal to the RTL.

==================================  ===========================  ===========================
Figure                              Run 10 (run 09 layout)       Run 19 (run 18 layout)
==================================  ===========================  ===========================
Setup slack, func / shift, slow     +0.761 / +3.655 ns           +0.544 / +2.470 ns
Hold slack, func / shift, fast      +0.101 / +0.087 ns           +0.079 / +0.079 ns
Clock skew / latency (core_clk)     0.678 / 2.229 ns             0.583 / 2.274 ns
Port skew                           0.394 ns                     0.367 ns
Clock slew at register pins         103 ps                       118 ps
Static IR drop                      0.48% (5.71 mV)              0.45% (5.43 mV)
DRC markers / router violations     0 / 0                        0 / 0
Line / branch coverage              99.6% / 98.1%                99.7% / 98.2%
Mutants, all / control              27 of 30 / 14 of 20          28 of 30 / 17 of 20
Placed cells / utilization          54,553 / 67.6%               55,202 / 68.0%
Bench simulation time               21.2 s                       26.6 s
Workload power (typical)            6.18 mW, clock 1.81 mW       6.15 mW, clock 1.74 mW
==================================  ===========================  ===========================

What the run left uncovered is stated in its notes. The rtl check rests 767 of its
32,214 compare points on 20,000 random cycles, and the combiner's accumulators behind
[[retimed]] never changed in those cycles, so for them the equivalence check of the
project is the proof. The DRC deck's extra rules and the density rules were not run.

The mutation check drew survivors 9 and 13 in the drawn set, as in run 15, and 92, 100
and 112 in the control set. Survivors 100 (limit_valid) and 112 (drop_enable not
reset) are the survivors 98 and 110 of run 15 under new numbers, with the reasons given
there. Survivor 92 is new with the MRC pair replacement: pointer_row[arrive_finger]
stuck at 1 in the replacement test makes every pair that meets P while it is summed
re-read the sum from the SRAM. Since every pair that is not dropped is now written, the
re-read gives the same sum, and no bench run shows a later output. It has no test yet
and is listed in the README.
