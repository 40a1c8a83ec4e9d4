.. ============================================================================
.. 18_final_layout.rst  Final layout with the fixes of run 17
.. ============================================================================

##########################################
Run 18: final layout
##########################################

Run 18 is the flow from synthesis to GDS at commit d9ebc88, on the RTL of run 16, with
the two flow fixes that run 17 called for: no clock run of a scan chain ends on a
synchronizer stage, and the leaf groups of the root flops' clock lie within 120 um. A
layout on the way, with those groups driven by sg13g2_buf_4, raised idle power to 15.26%
of full load, since the axi_clk root flops then took 12 cells of ungated clock in place
of 5 (0.057 mW against 0.029 mW). The leaves went back to sg13g2_buf_2. The flow took 7
minutes, and make power-final 4.

The table below compares the layout with run 09, the last signed-off one, and run 16.
Slack and skew are the router's own, at the slow corner for setup and skew and the fast
corner for hold. Power is at the typical corner on the routed netlist with its extracted
parasitics.

==================================  ===========  ===========  ===========
Figure                              Run 09       Run 16       Run 18
==================================  ===========  ===========  ===========
Synthesized cells                   42,355       42,658       42,658
Placed standard cells               54,553       55,153       55,202
Placed WNS (ns)                     +0.520       +0.281       +0.286
Routed WNS (ns)                     +0.527       +0.881       +0.494
Routed hold (ns)                    +0.077       +0.075       +0.075
core_clk skew (ns)                  0.607        0.548        0.525
Root buffers before the rebuild     17           29           32
Root buffers after the rebuild      n/a          9            9
Idle power (mW)                     0.759        0.705        0.696
Partial-load power (mW)             1.720        1.716        1.698
Full-load power (mW)                4.831        4.864        4.789
Idle share of full load             15.71%       14.49%       14.54%
Partial share of full load          35.60%       35.28%       35.46%
==================================  ===========  ===========  ===========

The placed cells by class are listed below (scripts/cell_classes.py on the routed
DEF, fill cells left out).

======================================  ===========
Class                                   Cells
======================================  ===========
Logic gates                             29,058
Flops and lockup latches                11,083
Clock gates                             330
Clock-tree buffers and delay cells      2,432
Reset-tree buffers                      2,797
scan_en tree buffers                    2,421
Timing repair buffers                   3,991
Slew, load and fanout buffers           1,328
Hold buffers into the SRAMs             340
Hold buffers, other paths               1,135
Port buffers                            167
Tie cells                               88
Antenna diodes and scan-out gates       32
Placed standard cells                   55,202
======================================  ===========

The eight chains hold 1,384 or 1,385 flops each, 11,075 in all, with one lockup latch in
each of chains 2 to 5. Gating is 99.64%, with 28 ungated flops on core_clk and 12 on
axi_clk. The placed netlist is equal to the RTL by the project's equivalence check
(make equiv, EQUIVALENT). The whole sign-off of this layout is run 19.
