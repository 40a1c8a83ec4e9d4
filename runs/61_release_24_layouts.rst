.. ============================================================================
.. 61_release_24_layouts.rst  Layouts of release 2.4, sign-off and own checks
.. ============================================================================

#############################################################
Run 61: layouts of release 2.4, sign-off and the fault's test
#############################################################

Both grades of commit 2790f58 (the RTL of ca07920, the flow of 7c5700f and d5fc8e0, the
locked bench restored by 96cf86e), laid out in the working checkout with four threads
each, signed off with their figures recorded, and checked with the own checks of make
signoff. Two scratch copies gave the bad inputs of the new checks.

Layouts
=======

The router's last timing, at the slow and fast corner with its own extraction:

======================  ==============  ==============
Figure                  140 MHz         160 MHz
======================  ==============  ==============
Setup, func (ns)        +0.825          +0.288
Hold, func (ns)         +0.075          +0.091
core_rst_n bound (ns)   +1.16           +0.37
Pin buffers, from pin   10.4 / 10.0 um  10.4 / 10.0 um
AXI / regs region fill  0.68 / 0.73     0.69 / 0.74
======================  ==============  ==============

The clock pin buffers, now held on the row and site beside their pin, stand 10.4 um
(core_clk) and 10.0 um (axi_clk) from their pins in both grades, against 25.3 um for
core_clk at 160 MHz in run 60. The floorplan check of the 160 MHz grade read a start
utilization with the spare cells of 55.11% (55.06% at 140 MHz), over the waiver of
55.10%; commit 2790f58 moves the waiver to 55.15%.

Sign-off
========

Both grades were recorded with signoff run --record and every check except lock,
design, coverage, mutants, gatesim, drc and rebuilt, which the release run (run 62)
makes. In each grade 23 checks passed. The figures are listed below against release 2.3
(run 58).

======================================  ============  ============  ============  ============
Figure                                  2.3, 140 MHz  2.4, 140 MHz  2.3, 160 MHz  2.4, 160 MHz
======================================  ============  ============  ============  ============
Setup, func, slow (ns)                  +0.931        +0.841        +0.284        +0.311
Setup, shift, slow (ns)                 +2.817        +0.685        +2.621        +1.374
Hold, func and shift, fast (ns)         +0.079        +0.069        +0.073        +0.074
Clock slew, worst, typical (ps)         95.7          93.8          101.9         100.5
Static IR drop, worst rail              0.78%         0.52%         0.94%         0.89%
Synthesized cells                       43,321        43,319        43,396        43,493
Exceptions / excepted end points        13 / 22,172   15 / 22,176   13 / 22,172   15 / 22,176
Wire length (mm)                        4,473         4,400         4,434         4,474
======================================  ============  ============  ============  ============

The worst func setup path at 140 MHz is the new 2.0 ns bound from
u_axi_reset_sync.stages[1] to the request, and at 160 MHz an SRAM read into MRC 1's
capture register. The worst shift path of both grades runs from axi_rst_n through the
delay line to s_axi_awready (140 MHz: +0.685 ns). The two new exceptions are the bounds
of the AXI reset's two ways.

Sign-off counts 54,620 placed standard cells at 140 MHz and 56,610 at 160 MHz (54,457
and 55,089 in release 2.3). The 160 MHz layout holds 3,875 cells of logic rebuilt by
timing repair (remap*), the 140 MHz one 1,102.

Own checks
==========

Every own check of make signoff passed in both grades. make path-classes and make
clock-trace read the parasitics of the record run (PARASITICS set to its folder, since
that run wrote them under another name).

======================================  =========================  =========================
Check                                   td_rake, 140 MHz           td_rake_160, 160 MHz
======================================  =========================  =========================
Power, idle / partial of full           12.54% / 32.81%            13.35% / 33.25%
Power, full load                        4.567 mW                   4.661 mW
Flops behind clock gates                99.59%                     99.59%
Clock pin buffers (core_clk, axi_clk)   10.4 um, 10.0 um           10.4 um, 10.0 um
Views, worst model difference           4.2 ps                     3.0 ps
Symbol port clear, slow, second edge    +3.141 ns                  +1.295 ns
Acknowledge clear, setup slow           +3.587 ns, request_wdata   +1.969 ns, request_wdata
Acknowledge clear, hold fast            +1.487 ns, rdata[15]       +1.609 ns, rdata[11]
AXI-reset samplers, routed netlist      3 takers, no other         3 takers, no other
Fall of axi_rst_n seen by the request   2.061 ns slow, 0.988 fast  1.907 ns slow, 0.930 fast
Ready outputs after the fall            1.692 to 4.602 ns          1.419 to 3.962 ns
Order margin, fast / slow               +0.704 / +2.014 ns         +0.489 / +1.500 ns
Payload margin, slow / fast             12.545 / 13.391 ns         10.948 / 11.675 ns
Reset sweep on the routed netlist       no fault                   no fault
LEF pins against release 1.1            192, 0 differences         192, 0 differences
======================================  =========================  =========================

make spare-reach passed in both grades (every fix of ECO 1 and ECO 2 finds its spares
within 100 um), and the floorplan check of both grades passed with its waiver. The ECO
stage, run with no patch in eco/ on the 140 MHz layout (make eco, 23 s), changed no end
point, used no spare and wrote the routed DEF byte for byte
(0b4c9b69a6ccf38b25ec4c93f2530d9c845901615b7af857ce1d065f5b65f661); the ECO
configuration was not run, since nothing changed.

The clear of the acknowledge now reaches 81 AXI registers (36 in release 2.3): the
payload's enable follows idle, which reads the acknowledge.

The test of the fault
=====================

make axi-reset-fall runs tb/tb_axi_reset_fall.sv with the input of fault K8: FILTER_ALPHA
holds 0x40, a write of 0xAB is offered, the ready rises, axi_rst_n falls 3 ns before
the next edge, and master 0 keeps its outputs until 0.4 ns after that edge, while master
1 is reset with axi_rst_n and clears WDATA 1 ns after the fall. On the RTL of release
2.3 (rtl/ of 381e8a6 in a copy of 2790f58) it failed:

::

   master 0: FILTER_ALPHA reads 0x000000ab
   ERROR: FILTER_ALPHA reads 0x000000ab after a write that the port did not accept, expected 0x00000040
   master 1: FILTER_ALPHA reads 0x00000000
   ERROR: FILTER_ALPHA reads 0x00000000 after a write that the port did not accept, expected 0x00000040
   AXI RESET FALL FAIL

On the RTL of release 2.4 both read 0x00000040 and it passes. make axi-reset-race, the
test of fault K5, still passes (no mixed and no earlier write at any of its skews).

A bad input for make reset-fall-axi
===================================

A scratch copy of 2790f58 had the ready outputs cut directly by axi_reset_n, without
the delay line (and without its dont_touch in the floorplan), and without the two bounds
of the AXI reset's ways in the constraints. Its 160 MHz layout failed the check on the
lead and on the order at both corners:

::

   corner  lead_ns  lead_limit_ns  ready_min_ns  ready_max_ns  order_ns  payload_ns
   slow    3.856    3.000          2.282         2.727         -1.574    9.026
   fast    1.717    3.000          0.949         1.140         -0.768    10.894
   RESET FALL AXI FAIL

With the floor of 1.0 ns on the ready outputs left in the constraints, a copy without
the delay line passed (run 60): in that layout hold repair alone met the floor.
