.. ============================================================================
.. 08_signoff.rst  Whole sign-off run on the lean layout
.. ============================================================================

####################################
Run 08: whole sign-off, lean layout
####################################

The whole sign-off ran on the routed layout of run 06 (FINGERS = 6, outline 2071.68 x
1035.72 um), with the DRC deck's extra rules left out, at twelve threads, in 23
minutes. It passed 28 checks. The only failure was mutants, 23 of 30 drawn and 15 of
20 control mutants caught, which stands in signoff/pending. The run also wrote
runs/signoff.csv with --record. runs/signoff_excerpt.rst holds the verdict lines.

The main figures are below.

==================================  =======================================
Figure                              Value
==================================  =======================================
Setup slack, func, slow             +0.849 ns
Setup slack, shift, slow            +2.877 ns
Hold slack, func and shift, fast    +0.102 ns
Hold slack, func, slow              +0.284 ns
Clock skew / latency (core_clk)     0.817 ns / 2.308 ns
Port skew                           0.530 ns
Clock slew at register pins         113 ps
Static IR drop                      0.48% (5.75 mV)
DRC markers / router violations     0 / 0
LVS, gate simulation, equivalence   passed
Line / branch coverage              99.6% / 98.1%
Placed cells / utilization          53,276 / 67.1%
Workload power (typical)            6.14 mW, clock 1.82 mW
==================================  =======================================

The workload power here is the sign-off command's figure for the whole workload run,
SRAMs included and from its own activity window, and is not the figure that the power
ratios use (make power-final, run 06).

Not run in this run: the DRC deck's extra rules, which passed on the layout of run 07,
and the density rules, which no run has checked.
