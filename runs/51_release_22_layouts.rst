.. ============================================================================
.. 51_release_22_layouts.rst  Layouts of both grades of release 2.2
.. ============================================================================

##################################################
Run 51: the layouts of release 2.2
##################################################

Run 51 built both grades from RTL with the clock root of release 2.2 and the MRC sleep
rule (commit c9a3cc7), signed off each layout at the release bars, and ran the own
checks on both routed netlists. Each grade took about six minutes from RTL to GDS at the
flow's four threads, side by side. Three variants of the change were judged before, with
the figures given below. The RTL of the sleep rule and its sections of the specification
went to a reviewer who had no part in them, and the release layouts were built while the
review ran. The one change that came of the review in the RTL was a comment (finding J3,
commit a5c4cc6). After it synthesis wrote the same netlists byte for byte, and the flow
rebuilt nothing.

::

   3aa0e7cf284e766c9e1da7b27db4cf75737d53d5675ce2151b090771c0cc57ea  build/td_rake/synth.v
   4fb51933d2d79264689dc9d63f1efc6800277fb2afe64f0214a33e131c3e16ee  build/td_rake_160/synth.v
   f4299c1d1fe3e5737402d2504b0eb890fe5abb3fab505a7f9bcfb1099b598ac9  build/td_rake/final.def
   4568767b5b5852911a46834979327bd5c7d7ef58f71edeb7d58aa49319b57539  build/td_rake_160/final.def

Variants
========

Run 50 gave idle by group and found the trunk and the MRC branches to be the groups that
a change could reduce. The variants build on release 2.1 in turn. e gave each clock pin
one buf_8 beside it and the root region buf_4 leaves. f kept that and used buf_2 leaves
in one level (commit 39968df). g is f with the MRC sleep rule of section 13.1 (commit
d34dae5), and is the release. Routing figures are the router's, power that of make
power-final at each grade's nominal chip rate. The builds of e and f were made in an
earlier session and are not kept, so only the figures below remain of them.

=================================  ============  ===========  ===========  ===========
Figure                             2.1 (run 45)  e            f            g
=================================  ============  ===========  ===========  ===========
140 MHz: router setup, hold (ns)   +0.812,       not kept     +0.716,      +0.568,
                                   +0.040                     +0.068       +0.087
140 MHz: idle share                14.61%        14.41%       14.11%       12.55%
140 MHz: full load (mW)            4.561         not kept     4.539        4.506
160 MHz: router setup, hold (ns)   +0.284,       not kept     +0.277,      +0.109,
                                   +0.093                     +0.085       +0.095
160 MHz: idle share                15.73%        15.45%       15.28%       13.42%
160 MHz: full load (mW)            4.658         not kept     4.642        4.669
=================================  ============  ===========  ===========  ===========

The buf_8 by the pin brings the trunk's wire into the block, and the smaller root that f
builds behind it more than pays for it: the trunk group of run 50 falls from 112.0 to
98.2 uW at 160 MHz. f still misses 15% at 160 MHz, by 0.28 points. In g the four MRC
branches draw 26.0 uW in idle at 160 MHz in place of 102.5, and both grades meet the
target with 1.6 points or more to spare. Sign-off's timing of f passed at both grades
(+0.765 and +0.287 ns of setup, +0.056 and +0.081 ns of hold). g takes 0.15 ns of setup
at 140 MHz and 0.17 ns at 160 MHz at the router, and 600 to 880 cells; the paths behind
that loss were not compared.

Sign-off
========

Both layouts passed every check of the whole run at the release bars except record,
whose figures were those of release 2.1, and were recorded again
(signoff run --record --only, without lock, design, coverage, mutants, gatesim, drc and
rebuilt):

::

   td_rake       SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: record
           fail setup_slack_ns: 0.61958, recorded as 0.90517 (within 0.143)
           fail synth_cells: 43385, recorded as 42507 (within 850)
           fail wire_length_um: 4.4734e+06, recorded as 4.2942e+06 (within 8.59e+04)
   td_rake_160   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: record
           fail wire_length_um: 4.5176e+06, recorded as 4.358e+06 (within 8.72e+04)

The bench, coverage, mutation and gate-level checks of td_rake_160 passed with the port
checks of run 52 (bench 16 of 16, gatesim 24 of 24). Coverage is 99.7% of lines and
98.9% of branches, and the draw leaves 86.7% of mutants killed (80% of control
mutants) at both grades.

Path classes
============

make path-classes timed the worst path of each class with sign-off's parasitics and the
kit's cell Liberty, one corner a session. The figures are in ns, setup at the slow
corner and hold at the fast corner, with release 2.1 from the same commands on its
layouts rebuilt from commit c7f3ff7.

At 140 MHz:

====================  ================  ================  ================  ================
Class                 2.1 setup,        2.2 setup,        2.1 hold,         2.2 hold,
                      slow, fast        slow, fast        fast, slow        fast, slow
====================  ================  ================  ================  ================
rx_inputs             +1.558, +2.845    +1.621, +2.869    +0.093, +0.322    +0.098, +0.345
sym_ready             +0.883, +2.732    +0.820, +2.707    +0.112, +0.372    +0.148, +0.439
sym_outputs           +2.800, +3.597    +2.614, +3.510    +0.105, +0.407    +0.140, +0.563
s_axi_inputs          +4.897, +6.176    +4.774, +6.119    +0.091, +0.350    +0.105, +0.367
s_axi_outputs         +2.024, +2.580    +2.031, +2.603    +0.126, +0.356    +0.110, +0.362
ready_cut             +2.024, +2.580    +2.031, +2.603    +0.126, +0.426    +0.118, +0.408
core_sync_bound       +1.411, +2.402    +0.588, +2.044    none              none
axi_rst_n_bound       +2.735, +3.240    +3.009, +3.348    none              none
core_to_axi           +1.115, +2.258    +1.234, +2.355    +0.638, +1.658    +0.478, +1.393
axi_to_core           +1.411, +2.402    +0.588, +2.044    +0.077, +0.672    +0.088, +0.857
gate_enables          +7.905, +9.209    +8.210, +9.334    +0.495, +1.336    +0.444, +1.206
unit_gate_enables     +0.804, +4.421    +0.640, +4.394    +0.220, +0.734    +0.324, +0.922
finger_set_enables    +3.797, +5.777    +3.923, +5.825    +0.130, +0.444    +0.172, +0.551
mrc_gate_enables      +0.804, +4.421    +0.640, +4.394    +0.244, +0.734    +0.296, +0.854
sram_read             +1.094, +4.813    +1.138, +4.833    +1.629, +4.609    +1.663, +4.682
mrc                   +0.770, +4.421    +0.542, +4.368    +0.155, +0.461    +0.146, +0.512
combiner              +0.741, +4.469    +0.523, +4.376    +0.134, +0.442    +0.123, +0.448
filter                +0.852, +4.426    +0.651, +4.375    +0.148, +0.464    +0.149, +0.472
fingers               +0.785, +4.536    +0.778, +4.516    +0.118, +0.387    +0.123, +0.382
code                  +0.827, +3.153    +0.887, +3.220    +0.093, +0.322    +0.098, +0.345
output_queue          +0.883, +2.732    +0.820, +2.707    +0.112, +0.372    +0.148, +0.439
core_reset_release    +1.946, +4.918    +1.866, +4.961    +0.670, +1.854    +0.578, +1.588
axi_reset_release     +11.828, +13.228  +12.097, +13.337  +0.415, +1.205    +0.354, +1.083
====================  ================  ================  ================  ================

At 160 MHz:

====================  ================  ================  ================  ================
Class                 2.1 setup,        2.2 setup,        2.1 hold,         2.2 hold,
                      slow, fast        slow, fast        fast, slow        fast, slow
====================  ================  ================  ================  ================
rx_inputs             +0.585, +1.921    +0.743, +1.975    +0.089, +0.304    +0.091, +0.317
sym_ready             +0.629, +2.096    +0.433, +2.003    +0.110, +0.344    +0.135, +0.403
sym_outputs           +1.948, +2.692    +1.824, +2.625    +0.087, +0.376    +0.131, +0.620
s_axi_inputs          +3.318, +4.466    +2.902, +4.331    +0.105, +0.355    +0.096, +0.301
s_axi_outputs         +0.417, +0.870    +0.349, +0.855    +0.110, +0.353    +0.099, +0.386
ready_cut             +0.417, +0.870    +0.349, +0.855    +0.110, +0.353    +0.138, +0.453
core_sync_bound       +0.460, +1.494    +0.266, +1.424    none              none
axi_rst_n_bound       +2.210, +2.760    +2.550, +2.901    none              none
core_to_axi           +0.950, +1.985    +0.937, +1.958    +0.456, +1.434    +0.499, +1.438
axi_to_core           +0.460, +1.494    +0.266, +1.424    +0.225, +0.784    +0.223, +0.940
gate_enables          +4.949, +7.012    +5.755, +7.305    +0.608, +1.611    +0.570, +1.546
unit_gate_enables     +0.396, +3.786    +0.127, +3.675    +0.299, +0.885    +0.349, +1.059
finger_set_enables    +3.043, +4.851    +2.807, +4.850    +0.152, +0.470    +0.144, +0.482
mrc_gate_enables      +0.396, +3.786    +0.127, +3.675    +0.284, +0.813    +0.239, +0.669
sram_read             +0.272, +3.950    +0.290, +3.948    +1.655, +4.657    +1.678, +4.713
mrc                   +0.272, +3.738    +0.074, +3.621    +0.153, +0.450    +0.128, +0.491
combiner              +0.379, +3.746    +0.071, +3.671    +0.144, +0.475    +0.140, +0.496
filter                +0.433, +3.766    +0.220, +3.690    +0.169, +0.501    +0.168, +0.491
fingers               +0.550, +3.877    +0.208, +3.768    +0.101, +0.357    +0.117, +0.369
code                  +0.476, +2.269    +0.192, +2.253    +0.089, +0.304    +0.091, +0.317
output_queue          +0.629, +2.096    +0.433, +2.003    +0.110, +0.344    +0.135, +0.403
core_reset_release    +1.256, +4.166    +1.212, +4.196    +0.768, +2.029    +0.778, +2.185
axi_reset_release     +10.196, +11.512  +9.912, +11.390   +0.442, +1.234    +0.546, +1.525
====================  ================  ================  ================  ================

The MRC gate enables lose 0.27 ns at 160 MHz. The worst path runs in 26 levels from MRC
1's close pointer to its unit enable, all inside the unit; which of those levels the
sleep terms add was not traced. At 160 MHz the register classes of the core units lose 0.2 to 0.3 ns against
release 2.1 with the kit's Liberty, and the combiner and the MRC, at +0.071 and +0.074
ns, are the closest. Sign-off, with the platform's copy, gives +0.280 ns against +0.292
ns in release 2.1, on the bound of core_rst_n into the core-side synchronizer, and
+0.301 ns on the combiner's partial sums. At 140 MHz its worst func paths are the same
two, at +0.620 and +0.770 ns. Hold keeps +0.088 ns or more at the fast corner in both
grades.

Before and after
================

The table compares both grades with release 2.1 (release run 48, whose layouts are those
of run 45). Sign-off's figures unless stated. Power is that of make power-final at each
grade's nominal chip rate.

==========================================  ===================  ===================  ===================  ===================
Figure                                      2.1, 140 MHz         2.2, 140 MHz         2.1, 160 MHz         2.2, 160 MHz
==========================================  ===================  ===================  ===================  ===================
Setup func, slow / fast (ns)                +0.905 / +2.283      +0.620 / +2.066      +0.292 / +0.926      +0.280 / +0.910
Setup shift, slow / fast (ns)               +4.053 / +7.540      +3.313 / +7.329      +4.222 / +7.710      +3.821 / +7.585
Hold func, fast / slow (ns)                 +0.089 / +0.251      +0.096 / +0.317      +0.096 / +0.344      +0.094 / +0.329
Hold shift, fast / slow (ns)                +0.089 / +0.251      +0.096 / +0.317      +0.096 / +0.344      +0.057 / +0.275
core_rst_n cut of the readies, slow (ns)    +2.024               +2.031               +0.417               +0.349
core_rst_n to the synchronizer, slow (ns)   +1.411               +0.588               +0.460               +0.266
core_clk mean insertion / skew, slow (ns)   2.289 / 0.307        2.034 / 0.319        2.196 / 0.345        2.024 / 0.320
axi_clk mean insertion, slow (ns)           0.966                0.914                1.007                0.940
Port-register skew (ns)                     0.158                0.168                0.171                0.168
Clock power at the workload (mW)            1.616                1.560                1.862                1.887
Full load (mW)                              4.561                4.506                4.658                4.669
Partial load, share of full                 34.50%               32.62%               34.96%               33.39%
Idle, share of full                         14.61%               12.55%               15.73%               13.42%
IR drop, worst rail                         0.39%                0.60%                0.49%                0.53%
Placed standard cells (spares)              53,490 (564)         54,756 (564)         54,271 (564)         55,306 (564)
Synthesized cells                           42,507               43,385               42,780               43,357
Placed utilization                          67.87%               68.23%               68.26%               68.65%
Signal wire length (m)                      4.294                4.473                4.358                4.518
Router violations, DRC markers, LVS         0, 0, passed         0, 0, passed         0, 0, passed         0, 0, passed
==========================================  ===================  ===================  ===================  ===================

The hold figures of release 2.1 were recorded for func and shift together (run 45). The
core_rst_n rows are the ready_cut and core_sync_bound classes of make path-classes with
the kit's Liberty. The bound into the synchronizer is a maximum delay from the axi_clk
edge, so the clock tree does not enter it. It loses 0.82 ns at 140 MHz because the
repair built the 1.2 mm from the core_rst_n pin out of eleven buffers (1.34 ns at the
slow corner) where release 2.1 had three (0.48 ns, finding F1); at 160 MHz it used five
(0.76 ns). The cause of the longer chain was not traced, and the bound keeps +0.588 and
+0.266 ns. The wire length grows by 4% with the trunks from the pin buffers and the
larger logic, and the worst point of the IR drop at 140 MHz moves to the axi_clk pin
buffer at the west edge.

The idle groups of make power-groups, in uW, are listed below.

=================================================  ==========  ==========  ==========  ==========
Idle group (uW)                                    2.1, 140    2.2, 140    2.1, 160    2.2, 160
=================================================  ==========  ==========  ==========  ==========
Trunk and root buffers of core_clk                 99.5        85.1        112.0       102.0
Root flops and their delay line                    158.7       151.8       181.8       173.4
Root-level unit gates                              33.2        32.4        37.5        37.0
Branches of the four MRCs                          95.5        23.7        102.6       26.0
Branch of the register banks                       14.3        15.9        14.5        16.3
Branches of fingers, combiner, filter, queue       5.9         5.7         5.9         6.0
Code unit (gates, branches, logic)                 117.5       114.9       117.8       117.4
axi_clk tree, its flops and the AXI slave          77.9        70.3        89.9        83.6
Spare cells on both trees                          8.7         8.7         9.9         9.9
Logic gates from synthesis                         16.0        14.5        18.3        12.1
Repair, port, reset and scan_en buffers, fill      24.7        27.7        27.9        28.1
Leakage                                            14.5        14.5        14.7        14.8
Total                                              666.3       565.3       732.7       626.5
Share of full load                                 14.61%      12.55%      15.73%      13.42%
=================================================  ==========  ==========  ==========  ==========

The 2.1 trunk leaves out the 1.4 mm of wire that its pin's net carried (run 50). The MRC
branches fall by 72 and 77 uW, each MRC now opening at 30 of 239 idle strobes in place of
every one. Every other group moves by less than 10 uW.

The cells of each layout fall into the classes below (scripts/cell_classes.py).

=================================  ==========  ==========  ==========  ==========
Class                              2.1, 140    2.2, 140    2.1, 160    2.2, 160
=================================  ==========  ==========  ==========  ==========
Logic gates from synthesis         28,915      30,041      29,860      30,432
Flops and lockup latches           11,085      11,089      11,085      11,089
Clock gates                        330         330         330         330
Clock-tree buffers                 2,619       2,537       2,631       2,581
Reset-tree buffers                 1,994       2,002       1,980       1,976
scan_en tree buffers               1,640       1,639       1,642       1,642
Timing repair buffers              4,337       4,143       4,229       4,487
Slew, load and fanout buffers      756         877         699         773
Hold buffers into the SRAMs        337         359         408         395
Hold buffers, other paths          624         900         557         756
Port, tie, scan path, antenna      289         275         286         281
Spare cells and their tie cells    564         564         564         564
Total                              53,490      54,756      54,271      55,306
=================================  ==========  ==========  ==========  ==========

Synthesis gives 878 more cells at 140 MHz and 577 more at 160 MHz. Its cell table grows
a little in nearly every kind of gate, and its report by unit puts the growth in the
flat logic that no unit keeps, so where it comes from was not traced further. The
synthesized area grows by 7,033 um2, and with the spare cells the start utilization of
the floorplan check is 55.03% at 140 MHz and 55.02% at 160 MHz, 0.03 points over its
band of 54% +- 1 point. The outline stays as frozen, the check reports the figure as
waived up to 55.05% (specification, section 14.1), and the placed design routes with no
violation at 68.2% and 68.6%.

Own checks
==========

Both routed netlists passed scan shift through all eight chains (seven of 1,385 flops
and one of 1,384), the four-state idle run, gating (99.59%, 28 ungated core_clk and 18
ungated axi_clk flops), check-views (models within 3.7 ps at 140 MHz and 1.7 ps at 160
MHz of the flat block), the LEF's 192 pins against release 1.1, make pin-buffers, the
reset sweep and the three power-on orders on the routed netlist, the timed clear of the
symbol port at the second core_clk edge, make power-final and make power-groups, and
make reset-width at the grade's period.

::

   core_clk   core_clk_pin_buffer      sg13g2_buf_8         15.9 um    (140 MHz)
   axi_clk    axi_clk_pin_buffer       sg13g2_buf_8         14.7 um
   core_clk   core_clk_pin_buffer      sg13g2_buf_8         15.5 um    (160 MHz)
   axi_clk    axi_clk_pin_buffer       sg13g2_buf_8         14.6 um
   PIN BUFFERS PASS

The pin capacitance of each clock pin in the views' Liberty is 11.3 fF (core_clk) and
10.9 fF (axi_clk) at the slow corner at 140 MHz, 11.4 and 11.5 fF at 160 MHz, and 1.4
fF more at the fast corner. The release 2.1 views gave core_clk 0.151 pF, the trunk's
wire to the root region. These go into the td_rake Integration Notes, section 5, with
the insertion delays and the port margins of make port-margins.
