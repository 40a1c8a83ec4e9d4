.. ============================================================================
.. 58_release_23_layouts.rst  Layouts and sign-off of release 2.3
.. ============================================================================

####################################################
Run 58: layouts and sign-off of both grades of 2.3
####################################################

The RTL of the six mends (run 57) was laid out in both grades four times, and each
failure of sign-off was traced to its cause before the next layout. Layout a was signed
off at the release bars in the working checkout and layout b from a clean checkout with
an empty build folder. Layouts c and d were signed off with their figures recorded, at
the working bars, since a release run cannot record. The outline, grid, SRAM places,
pins, spares and regions are those of release 2.0.

Layouts
=======

The table below gives each layout with what sign-off found.

=======  ========  ==================================================================
Layout   Commit    Failed checks
=======  ========  ==================================================================
a        0e95d02   140 MHz: mutants 25 of 30, record. 160 MHz: mutants 25 of 30,
                   clocks (clock slew 153.97 ps at the typical corner, limit 150),
                   record.
b        4109fef   both: mutants 25 of 30, record. The clock slew is met.
c        ebb7d0b   140 MHz: none of the checks run. 160 MHz: parasitics (one net).
d        9ebc763   none of the checks run (at 140 MHz layout c, byte for byte).
=======  ========  ==================================================================

Clock slew (a to b). At 160 MHz one buf_2 leaf of the axi_clk root drove eight root
flops (the two stages of u_axi_reset_sync, four AXI handshake flops, a spare flop and a
lockup latch) spread over 209 um of half perimeter along the port edges, and sign-off
read 153.97 ps at the stages' clock pins. The leaf groups of the root are at most 120 um
wide on each side, which a buf_2 cannot drive at eight loads. A root leaf whose group
spans more than 150 um now takes a buf_4 (commit 4109fef). Two axi_clk leaves in each
grade are that wide and no core_clk leaf. The router's typical-corner slew on the failing
net fell from 157.1 to 88.3 ps, and sign-off's worst clock slew is 95.7 ps at 140 MHz and
101.9 ps at 160 MHz in layout d.

Mutants (b to c). The draw caught 25 of 30 at the release bars, one short of 26. The new
survivor 7 is the test-mode bypass of u_axi_reset_sync stuck at 0. Since commit 2fd8c49
the AXI handshake flops cleared only at an axi_clk edge in test mode too, so that bypass
changed no port in any run of the testbench (make port-trace on the mutated RTL: all
traces equal). The Interface Specification has every reset act on its flops at once in
test mode, and release 2.2 did so. Commit ebb7d0b restores that: the handshake flops also
clear asynchronously from axi_reset_n | ~test_mode, which is 1 in functional mode. The
resets run then fails on survivor 7 made by hand (first read and write after the
test-mode resets accepted at edge 4, limit 3), and the draw catches it (run 59). On the
RTL of that commit, however, the draw's analysis of survivor 25 runs out of its CPU limit,
so the count stays at 25 of 30 (run 59). Survivors 10
and 27, in the MRC sleep rule, stay: a checker of the rule inside the design's bench was
refused by the design check (the bench may not reach inside the design), the mutant runs
simulate a flat netlist in which no MRC module exists, and both leave every port of the
twelve runs unchanged, cycle by cycle.

Parasitics (c to d). Sign-off's parasitics check found one of 54,954 nets of the 160 MHz
layout, the spare tie net spare_axi_2_tie_4_net, with the pins of two spare gates cut off
from the tie cell. Sign-off extracts the DEF with an older release of the extractor
(database schema 0.129). The router's extraction of the same DEF and of its database, with
the same rules and via resistances, gives the net whole, and LVS passes. The router had
reached one pin through a Metal2 stub 95 nm long, off the track. Which part of the net
the older extractor missed was not traced. The route stage now routes the
nets listed for a layout in flow/reroute.txt again after the detailed route (commit
9ebc763), and with that net drawn on the grid the parasitics, routing and antenna checks
pass. The 140 MHz layout lists no net, and its DEF is that of layout c.

Sign-off of layout d
====================

Both grades were recorded with signoff run --record and every check except lock,
design, coverage, mutants, gatesim, drc and rebuilt, which the release run (run 59)
makes. Every check run passed. The main figures are listed below against release 2.2
(run 51).

======================================  ============  ============  ============  ============
Figure                                  2.2, 140 MHz  2.3, 140 MHz  2.2, 160 MHz  2.3, 160 MHz
======================================  ============  ============  ============  ============
Setup, func, slow (ns)                  +0.620        +0.931        +0.280        +0.284
Setup, shift, slow (ns)                 +3.313        +2.817        +3.821        +2.621
Hold, func and shift, fast (ns)         +0.096        +0.079        +0.057        +0.073
Synthesized cells                       43,385        43,321        43,357        43,396
Placed cells                            54,756        54,457        55,306        55,089
Wire length (mm)                        4,473         4,473         4,518         4,434
Static IR drop                          0.60%         0.78%         0.53%         0.94%
======================================  ============  ============  ============  ============

The worst func setup path at 140 MHz is the bound of core_rst_n into the core-side
synchronizer, as in release 2.2, and at 160 MHz an SRAM read into MRC 0's capture
register. The worst shift path of both grades runs from axi_rst_n through the new cut of
the AXI outputs to s_axi_rvalid, within the 10 ns bound of the shift constraints with the
5.0 ns output delay. The IR drop rose at both grades, still under a third of the 3%
limit; its cause was not traced.

Not checked here
================

The own checks of make signoff ran on layout c at both grades in the working checkout
and passed. make path-classes there read the parasitics of layout a, so its figures are
not used. The figures that the documents give are those of the release run (run 59),
which builds layout d again.
