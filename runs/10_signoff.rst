.. ============================================================================
.. 10_signoff.rst  Whole sign-off run on the run 09 layout
.. ============================================================================

###########################################
Run 10: whole sign-off on the run 09 layout
###########################################

The whole sign-off ran with --record on the routed layout of run 09 (commit 369470a,
FINGERS = 6), at commit 9cae226, whose RTL and flow equal those of 369470a and whose
testbench adds the directed phases of commit 3008213. It ran at twelve threads in 25
minutes, and every check passed: SIGNOFF PASS, 29 checks, with frozen, rebuilt, levels,
faults and record not applicable. The figures were written to runs/signoff.csv, and
runs/signoff_excerpt.rst holds the verdict lines.

A run of the same layout at commit 369470a, before the new testbench phases, had
passed 28 checks and failed the mutation check at 24 of 30 drawn and 13 of 20 control
mutants, and the record check on the excepted endpoints of the new layout.

The main figures are below.

==================================  =======================================
Figure                              Value
==================================  =======================================
Setup slack, func, slow             +0.761 ns
Setup slack, shift, slow            +3.655 ns
Hold slack, func, fast / slow       +0.101 ns / +0.309 ns
Hold slack, shift, fast             +0.087 ns
Clock skew / latency (core_clk)     0.678 ns / 2.229 ns
Port skew                           0.394 ns
Clock slew at register pins         103 ps
Static IR drop                      0.48% (5.71 mV)
DRC markers / router violations     0 / 0
LVS, gate simulation, equivalence   passed
Line / branch coverage              99.6% / 98.1%
Mutants, all / control              27 of 30 (90%) / 14 of 20 (70%)
Placed cells / utilization          54,553 / 67.6%
Bench simulation time               21.2 s (rtl_simulation_s)
Workload power (typical)            6.18 mW, clock 1.81 mW
==================================  =======================================

The control mutants meet their bar exactly. The workload power is the sign-off
command's figure for the whole workload run, SRAMs included and from its own activity
window, and is not the figure that the power ratios use (make power-final, run 09).

The project's own checks of what the command does not measure ran on the same layout:
the scan-shift flush of all eight chains (1,381 or 1,382 flops each), the four-state
idle run on the placed netlist and the gating report (99.64%, 28 ungated core_clk and
12 ungated axi_clk flops) passed. The CI run at the same commit (.ci/run, four sign-off
threads, empty HOME) passed in 1,142 s.

Not run: the DRC deck's extra rules, and the density rules, which need fill that a
block does not carry. The rtl check's note says that 180 of its 34,095 compare points
rest on 20,000 random cycles rather than a proof (the code unit's read registers).
