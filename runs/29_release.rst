.. ============================================================================
.. 29_release.rst  Release run of release 1.2
.. ============================================================================

###################################
Run 29: release run of release 1.2
###################################

The release run is ``make signoff`` on a clean checkout of commit 4ffc997, with an empty
build folder, at ten sign-off threads (``SIGNOFF_CORES=10 make signoff``). It rebuilt
the release 1.1 layout from the frozen RTL and scripts, made the patched copy of the
sources, synthesized it, applied ECO 1, wrote the GDS and the hand-off views of the
ECO'd layout, ran the whole sign-off of the ECO configuration at its release bars, and
then the project's own checks. It took 46 minutes 24 seconds and ended with exit 0. The
verdict line was:

::

   SIGNOFF PASS td_rake-eco1: 31 passed; not applicable: rebuilt, levels, faults

The routed DEF of release 1.1 that it rebuilt is the same, byte for byte, as that of
run 26, and the ECO'd DEF is the same as that of run 28 (SHA-256 below). The record
check compared 17 figures with runs/signoff.csv, written in run 28, and passed.

::

   9bb7e036b50b7771ca9736374c2ab5971bfa11eb48ad4114c069a99414c5e7ed  build/td_rake/final.def
   5fd73ab4ebc7ef1bedbd3fd86fe6074545394d98358523348dd2f507f57fee20  build/td_rake_eco1/final.def

A first release run at commit fc613cf passed the same 31 checks, and every own check but
the last: ``eco-check-lef`` stopped because the views of release 1.1 need its GDS, which
the ECO stage does not build. Commit 4ffc997 makes the target build it first, and this
run is the release run of that commit.

Results
=======

The project's own checks, on the ECO'd netlist with the revised testbench and model,
gave the results below.

===================================  ==============================================
Check                                Result
===================================  ==============================================
make eco-scan-shift                  PASS, all eight chains of release 1.1 (11,075
                                     flops)
make eco-four-state                  BENCH PASS, idle run on the routed netlist
make eco-gating                      PASS, 99.64% (28 ungated on core_clk, 12 on
                                     axi_clk, the 432 spare cells left out)
make eco-power-final                 PASS, idle 14.63%, partial 34.36% of 4.575 mW
make eco-check-views                 VIEWS PASS, worst difference 4.9 ps of 20 ps
make eco-check-lef                   PASS, 192 pins equal to release 1.1; antenna
                                     areas of two pins changed
===================================  ==============================================

The table below compares the release run with that of release 1.1.

==================================  ====================  ====================
Figure                              Run 26 (1.1)          Run 29 (1.2)
==================================  ====================  ====================
Setup slack func, slow / fast       +1.199 / +2.431 ns    +0.596 / +2.431 ns
Setup slack shift, slow / fast      +4.991 / +7.992 ns    +4.990 / +7.992 ns
Hold slack func and shift, fast     +0.077 ns             +0.077 ns
Clock skew / latency (core_clk)     0.331 / 2.021 ns      0.331 / 2.023 ns
Port skew                           0.175 ns              0.175 ns
Static IR drop                      0.55% (6.638 mV)      0.55% (6.639 mV)
DRC markers / router violations     0 / 0                 0 / 0
LVS                                 passed                passed
Routed signal wire                  4.311 m               4.317 m
Full / partial / idle power         4.575 / 1.572 /       4.575 / 1.572 /
                                    0.669 mW              0.669 mW
Line / branch coverage              99.7% / 98.2%         99.7% / 98.7%
Mutants, all / control              90% / 75%             90% / 75%
Placed cells / utilization          53,543 / 68.0%        53,543 / 68.0%
Cells added, removed, moved,        n/a                   0, 0, 0, 0
resized / nets rerouted                                   / 77
Bench simulation time               25.4 s                28.2 s (beside run 30)
==================================  ====================  ====================

At the release bars the mutation check counts the design's own bench alone. Its
survivors are those of release 1.1: 9, 13 and 17 in the drawn set and 92, 97, 98, 100
and 112 in the control set. No mutant was drawn in the new decode (run 28).

The deck's extra rules ran on the ECO'd GDS of the same build in a run of their own
(``make eco-drc-full``, three threads, 93 minutes beside the release run): no marker.
Density was not checked, since the block carries no fill.
