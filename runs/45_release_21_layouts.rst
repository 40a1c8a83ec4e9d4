.. ============================================================================
.. 45_release_21_layouts.rst  Layouts of both grades of release 2.1
.. ============================================================================

##################################################
Run 45: the layouts of release 2.1
##################################################

Run 45 built both grades from RTL with the reset bounds of the specification, section
22.4 (commit 229a7d9), judged four variants of the clock tree step at routing and in
power, and signed off the layout that was kept at each grade in parts, with its figures
recorded (signoff run --record --only, without lock, design, coverage, mutants, drc and
rebuilt, six threads, 28 minutes each, side by side). The own checks ran on both routed
netlists. Each grade was placed in about 1 minute and routed in about 1.5 minutes at the
flow's four threads.

Variants
========

The variants differ only in the tree step (flow/cts.tcl and flow/clock_root.tcl). a
kept the tree step of release 2.0; b placed the first buffer of each clock by its pin
(finding F2, run 44); c did that and built the rebuilt root from buf_2 and buf_4 alone;
d returned to a, and gave the same DEFs as a byte for byte. Routing figures are the
router's, power that of make power-final at each grade's nominal chip rate.

==============================  ===========  ===========  ===========  ===========
Figure                          a = d        b            c            release 2.0
==============================  ===========  ===========  ===========  ===========
140 MHz: setup, hold (ns)       +0.812,      +0.769,      not built    +0.734,
                                +0.040       +0.091                    +0.088
140 MHz: mean insertion (ns)    2.224        2.036        not built    2.131
140 MHz: idle share             14.61%       15.19%       not built    14.46%
160 MHz: setup, hold (ns)       +0.284,      +0.295,      +0.294,      n/a
                                +0.093       +0.086       +0.092
160 MHz: mean insertion (ns)    2.126        2.008        2.140        n/a
160 MHz: idle share             15.73%       16.34%       16.37%       n/a
==============================  ===========  ===========  ===========  ===========

With the first buffer by its pin the insertion fell 0.12 ns in both grades, but the 1 mm
of wire from the pin to the root region moved from the port's net, which the modem's
driver charges, to the buffer's output, which the block's power counts: the buffer drew
47.7 uW in idle at 160 MHz, the largest cell of the idle run, and idle rose 0.7 points at
140 MHz over the 15% target. Built from small buffers, the root took 17 buffers in place of
6 and drew the same. a was kept, so the 140 MHz layout meets the idle target as release 2.0
did, and the idle share at 160 MHz stays open (signoff/pending, section 22.6 of the
specification).

Sign-off of the kept layouts
============================

Every check that ran passed at 140 MHz. At 160 MHz the bench and gatesim checks stand
open on the resets run, whose locked bench fails its own reset-width check at 80 MHz (run
46, signoff/pending), and every other check that ran passed.

::

   td_rake       SIGNOFF PARTIAL (not signed off): 24 passed; not applicable: record
   figures: setup_slack_ns=0.90517 hold_slack_ns=0.088666 wire_length_um=4.2942e+06 power_mw=5.9346
   td_rake_160   SIGNOFF PARTIAL (not signed off): 22 passed; open: bench, gatesim
   figures: setup_slack_ns=0.291697 hold_slack_ns=0.096138 wire_length_um=4.35803e+06 power_mw=6.81279

Sign-off's worst func path at the slow corner of each path group is listed below.

=============  ======================================================  ==========  ==========
Group          Worst end point                                         140 MHz     160 MHz
=============  ======================================================  ==========  ==========
core_clk       140: u_combiner.pilot_pair[46], from finger 5;          +0.905 ns   +0.292 ns
               160: u_mrc[2].u_mrc.read_capture[47], the SRAM read
axi_clk        140: u_axi.request, from a lockup latch;                +1.155 ns   +0.538 ns
               160: s_axi_awready, the core_rst_n cut
path delay     u_core_reset_sync, from core_rst_n                      +1.426 ns   +0.475 ns
asynchronous   release of the core reset, into MRC 3 and finger 2      +2.025 ns   +1.321 ns
=============  ======================================================  ==========  ==========

The repair now builds the 1.2 mm of wire from the core_rst_n pin to the synchronizer out
of three buffers of 8 and 16 drive, 0.48 ns from the pin in both grades, where release 2.0
had ten slew buffers and 1.58 ns (finding F1).

Path classes
============

make path-classes timed the worst path of each class with sign-off's parasitics and the
kit's cell Liberty, one corner a session. Figures are in ns.

======================  =======================  =======================
Class                   140 MHz: setup slow,     160 MHz: setup slow,
                        hold fast                hold fast
======================  =======================  =======================
rx_inputs               +1.558, +0.093           +0.585, +0.089
sym_ready               +0.883, +0.112           +0.629, +0.110
sym_outputs             +2.800, +0.105           +1.948, +0.087
s_axi_inputs            +4.897, +0.091           +3.318, +0.105
s_axi_outputs           +2.024, +0.126           +0.417, +0.110
ready_cut               +2.024, +0.126           +0.417, +0.110
core_sync_bound         +1.411, none             +0.460, none
axi_rst_n_bound         +2.735, none             +2.210, none
core_to_axi             +1.115, +0.638           +0.950, +0.456
axi_to_core             +1.411, +0.077           +0.460, +0.225
gate_enables            +7.905, +0.495           +4.949, +0.608
unit_gate_enables       +0.804, +0.220           +0.396, +0.299
finger_set_enables      +3.797, +0.130           +3.043, +0.152
mrc_gate_enables        +0.804, +0.244           +0.396, +0.284
sram_read               +1.094, +1.629           +0.272, +1.655
mrc                     +0.770, +0.155           +0.272, +0.153
combiner                +0.741, +0.134           +0.379, +0.144
filter                  +0.852, +0.148           +0.433, +0.169
fingers                 +0.785, +0.118           +0.550, +0.101
code                    +0.827, +0.093           +0.476, +0.089
output_queue            +0.883, +0.112           +0.629, +0.110
core_reset_release      +1.946, +0.670           +1.256, +0.768
axi_reset_release       +11.828, +0.415          +10.196, +0.442
======================  =======================  =======================

The axi_to_core row includes the core_rst_n bound, an axi_clk input. The unit gate
enables bind among the clock-gate classes; the finger accumulators' set enables keep
+3.0 ns at 160 MHz.

Before and after
================

The table compares both grades with the release run of release 2.0 (run 40). Sign-off's
figures unless stated; power from make power-final at each grade's nominal chip rate.

==========================================  ===================  ===================  ===================
Figure                                      2.0, run 40          2.1, 140 MHz         2.1, 160 MHz
==========================================  ===================  ===================  ===================
Setup func, slow / fast (ns)                +0.702 / +2.371      +0.905 / +2.283      +0.292 / +0.926
Setup shift, slow / fast (ns)               +2.947 / +7.195      +4.053 / +7.540      +4.222 / +7.710
Hold func and shift, fast / slow (ns)       +0.101 / +0.345      +0.089 / +0.251      +0.096 / +0.344
Worst core_clk register path, slow (ns)     +0.943               +0.905               +0.292
core_rst_n to the synchronizer (ns)         +0.702 (7.5 ns)      +1.426 (7.142 ns)    +0.475 (6.25 ns)
core_rst_n cut of the readies, slow (ns)    +2.039               +2.024               +0.417 (classes)
core_clk skew / insertion, slow (ns)        0.324 / 2.190        0.307 / 2.289        0.345 / 2.196
Port-register skew (ns)                     0.188                0.158                0.171
Clock power at the workload (mW)            1.748                1.616                1.862
Placed utilization                          68.64%               67.87%               68.26%
Signal wire length (m)                      4.318                4.294                4.358
IR drop, worst rail                         0.52%                0.39%                0.49%
Full / partial / idle power                 4.721 mW / 34.30% /  4.561 mW / 34.50% /  4.658 mW / 34.96% /
                                            14.46%               14.61%               15.73%
Placed standard cells (spares)              54,182 (564)         53,490 (564)         54,271 (564)
Synthesized cells                           42,507               42,507               42,780
Router violations, LVS                      0, passed            0, passed            0, passed
==========================================  ===================  ===================  ===================

The cells of each layout fall into the classes below (scripts/cell_classes.py).

=================================  ==========  ==========  ==========
Class                              2.0         2.1, 140    2.1, 160
=================================  ==========  ==========  ==========
Logic gates from synthesis         28,949      28,915      29,860
Flops and lockup latches           11,085      11,085      11,085
Clock gates                        330         330         330
Clock-tree buffers                 2,652       2,619       2,631
Reset-tree buffers                 2,127       1,994       1,980
scan_en tree buffers               1,644       1,640       1,642
Timing repair buffers              4,361       4,337       4,229
Slew, load and fanout buffers      1,197       756         699
Hold buffers into the SRAMs        412         337         408
Hold buffers, other paths          579         624         557
Port, tie, scan path, antenna      282         289         286
Spare cells and their tie cells    564         564         564
=================================  ==========  ==========  ==========

The 140 MHz layout gains 0.2 ns of setup over release 2.0, because the bound into the
synchronizer no longer binds and its wire is repaired, and loses 0.012 ns of hold. At 160
MHz the SRAM read of MRC 2 binds, with the macro's slow-corner access in the 6.25 ns
(specification, section 22.3), and synthesis at 6.25 ns gives 273 more cells. DRC ran in
the release run (run 48), and the deck's extra rules on both GDS in run 49.

Own checks
==========

Both routed netlists passed scan shift through all eight chains (SCAN PASS), the
four-state idle run, gating (99.59%, 28 ungated core_clk and 18 ungated axi_clk flops),
check-views (SDC slack equal to the project's; models within 4.5 ps at 140 MHz and 3.2 ps
at 160 MHz of the flat block, 20 ps allowed), the LEF pins against release 1.1 (192 pins
equal by name, shape, layer, direction, use and order; antenna areas differ on 172 and
178 pins), the reset sweep and the three power-on orders on the routed netlist, make
bench-grade on the RTL and the routed netlist, and the timed clear of the symbol port at
the second core_clk edge:

::

   140 MHz  slow  2  sym_valid      arrival 9.709  slack 3.416    fast  slack 5.613
   160 MHz  slow  2  sym_data[15]   arrival 9.152  slack 2.096    fast  slack 3.919
   RESET CLEAR PASS

power-final passed at 140 MHz and failed at 160 MHz on the idle share (15.73% against 15%).
The ECO stage with no patch ran on the 140 MHz layout in run 47.
