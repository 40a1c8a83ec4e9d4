.. ============================================================================
.. 32_release.rst  Release run of release 1.3
.. ============================================================================

###################################
Run 32: release run of release 1.3
###################################

The release run is ``make signoff`` on a clean checkout of commit 76b3c3e, with an empty
build folder, at ten sign-off threads (``SIGNOFF_CORES=10 make signoff``). It rebuilt
the release 1.1 layout from the frozen RTL and scripts, applied ECO 1 through a sub-make,
made the copy with the patches of both ECOs, synthesized it, applied ECO 2, wrote the GDS
and the hand-off views of the ECO 2 layout, ran the whole sign-off of the ECO 2
configuration at its release bars, and then the project's own checks. It took 42
minutes 50 seconds and ended with exit 0. The verdict line was:

::

   SIGNOFF PASS td_rake-eco2: 31 passed; not applicable: rebuilt, levels, faults

The routed DEF of release 1.1 that it rebuilt is that of run 26, the ECO'd DEF of
release 1.2 that of run 29, and the ECO 2 DEF that of run 31, each byte for byte
(SHA-256 below). The record check compared 17 figures with runs/signoff.csv, written in
run 31, and passed.

::

   9bb7e036b50b7771ca9736374c2ab5971bfa11eb48ad4114c069a99414c5e7ed  build/td_rake/final.def
   5fd73ab4ebc7ef1bedbd3fd86fe6074545394d98358523348dd2f507f57fee20  build/td_rake_eco1/final.def
   5656491c63723e38aca0fd34c0278d578ad41c3db617e05673092d69a2698760  build/td_rake_eco2/final.def

Results
=======

The project's own checks, on the ECO 2 netlist with the revised testbench, model and
constraints, gave the results below.

===================================  ==============================================
Check                                Result
===================================  ==============================================
make eco-scan-shift                  PASS, all eight chains of release 1.1 (11,075
                                     flops)
make eco-four-state                  BENCH PASS, idle run on the routed netlist
make eco-gating                      PASS, 99.64% (28 ungated on core_clk, 12 on
                                     axi_clk, the 432 spare cells left out)
make eco-power-final                 PASS, idle 14.64%, partial 34.36% of 4.575 mW
make eco-check-views                 VIEWS PASS, worst difference 5.3 ps of 20 ps
make eco-check-lef                   PASS, 192 pins equal to release 1.1; antenna
                                     areas of two pins as in release 1.2
make eco-reset-sweep-netlist         SWEEP PASS, 2,790 points on the routed
                                     netlist, no handshake at an edge with
                                     core_rst_n low
===================================  ==============================================

The table below compares the release run with that of release 1.2.

==================================  ====================  ====================
Figure                              Run 29 (1.2)          Run 32 (1.3)
==================================  ====================  ====================
Setup slack func, slow / fast       +0.596 / +2.431 ns    +1.140 / +2.295 ns
Setup slack shift, slow / fast      +4.990 / +7.992 ns    +3.156 / +4.311 ns
Hold slack func, fast / slow        +0.077 / +0.298 ns    +0.077 / +0.267 ns
Hold slack shift, fast / slow       +0.077 / +0.298 ns    +0.077 / +0.298 ns
Clock skew / latency (core_clk)     0.331 / 2.023 ns      0.331 / 2.023 ns
Port skew                           0.175 ns              0.176 ns
Static IR drop                      0.55% (6.639 mV)      0.55% (6.640 mV)
DRC markers / router violations     0 / 0                 0 / 0
LVS                                 passed                passed
Routed signal wire                  4.317 m               4.317 m
Full / partial / idle power         4.575 / 1.572 /       4.575 / 1.572 /
                                    0.669 mW              0.670 mW
Line / branch coverage              99.7% / 98.7%         99.7% / 98.7%
Mutants, all / control              90% / 75%             86.7% / 80%
Placed cells / utilization          53,543 / 68.0%        53,543 / 68.0%
Cells added, removed, moved,        0, 0, 0, 0 / 77       0, 0, 0, 0 / 13
resized / nets rerouted             (against 1.1)         (against 1.2)
Bench simulation time               28.2 s (beside run    29.1 s
                                    30)
==================================  ====================  ====================

The worst func setup path is now the cut of s_axi_wready by core_rst_n at both corners,
and the worst shift setup path the same cut under the 10 ns asynchronous bound of the
shift constraints (run 31). At the release bars the mutation check counts the design's
own bench alone. Its survivors are 9, 13, 17 and 30 in the drawn set and 92, 97, 98 and
100 in the control set, none in the changed logic; survivor 30 is new to the draw and is
argued in run 31, the others are those of release 1.1.

The deck's extra rules ran on the ECO 2 GDS of the working build, the same layout byte
for byte, in a run of their own (``make ECO=eco2 eco-drc-full``, two threads, beside the
trials and releases of runs 31 to 34, 183 minutes): no marker. Density was not checked,
since the block carries no fill.
Releases 1.2 and 1.1 were not signed off again at this commit; their layouts were
rebuilt on the way, byte for byte, and their last sign-offs are runs 29 and 30.
