.. ============================================================================
.. integration.rst  Notes for integrating td_rake into the modem
.. ============================================================================

###############################
td_rake Integration Notes
###############################

============
1. Block
============

td_rake is the cdma2000 1x transmit-diversity rake demodulator of the modem, and the
modem carries one instance. It is a flat hard block on IHP SG13G2 with four
RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, running at 140 MHz on core_clk with an AXI4-Lite
port on axi_clk at 70 MHz. The speed grade td_rake_160 is the same block at 160 MHz and
80 MHz, from the same RTL, with the same outline, pins, grid and registers (td_rake Rake
Demodulator Specification, section 22). The outline is 2071.68 x 1035.72 um (2,145,680
um2), a 2:1 rectangle with its long edge south, where the RX front end and the
deinterleaver abut. The layouts of release 2.4 have six fingers and 54,620 placed
standard cells at 140 MHz and 56,610 at 160 MHz, 564 spare cells among them (run 61),
against the planned size derived in the specification, section 18.1. Every unit is
placed in a region of its own (section 14.3 there). A modem takes the views of the grade
at which it clocks the block.

The ports, their budgets and the behavior at them are specified in the td_rake Interface
Specification. These notes cover what the modem team needs to place, supply, clock and
test the block. Every figure names the run that gave it. Run 61 built the layouts of
release 2.4 in both grades and signed them off with their figures recorded, and the
release run 64, ``make signoff`` from a clean checkout, built the same 140 MHz layout,
the 160 MHz layout without the second route of one spare tie net, with the same figures,
and the views handed over (README). Figures of release 2.3 name run 58 or 59, those of
release 2.2 run 51 or 56, those of release 2.1 run 45, those of release 2.0 run 37 or 40
and those of release 1.1 run 26. The runs are described in ``runs/``.

=================
2. Hand-off views
=================

``make views`` writes the views from the routed database alone (the router's database,
its netlist, its extracted parasitics and the merged GDS), and ``make check-views``
reads every view back as the modem team will read it and fails on any fault. None of
the views is committed. The files are listed below. Each grade writes its own set under
build/td_rake/views and build/td_rake_160/views (``make GRADE=160 views``), with the
same file names, the same cell td_rake and the same Liberty library names, so that a
modem reads either grade's set unchanged. The two sets must not be mixed.

=======================  =====================  ===============================================
View                     File                   Use
=======================  =====================  ===============================================
GDS                      td_rake.gds            full layout, with the SRAM layouts merged
LEF abstract             td_rake.lef            placement and routing of the top level
Liberty, slow            td_rake_slow.lib       timing model at slow_1p08V_125C
Liberty, fast            td_rake_fast.lib       timing model at fast_1p32V_m40C
Netlist                  td_rake.v              scan-inserted netlist of the routed block
SPEF                     td_rake.spef           parasitics of the routed block, for flat timing
SDC, func                td_rake_func.sdc       functional constraints of the block
SDC, shift               td_rake_shift.sdc      scan shift constraints of the block
=======================  =====================  ===============================================

2.1 Layout and abstract
-----------------------

The GDS holds the block as one top cell. The four SRAM instances carry the kit's full
layout, which the check confirms by the size and shape count of the SRAM cell, and no
cell of the block is empty. The abstract has the same outline, one pin for each of the
190 signal ports on Metal2 (south edge) or Metal3 (west edge), and VDD and VSS as 34
TopMetal1 straps each. Metal1 to Metal5 are obstructed over the whole outline, and
TopMetal1 carries nothing but the supply straps, so the modem's TopMetal2 grid can drop
vias onto them. The check reads the abstract on the kit's technology LEF and compares
its pins with the ports of the netlist.

2.2 Netlist and constraints
---------------------------

The netlist links on the kit's cell and SRAM views. The constraints of each mode are
written out with every value resolved, so they source no other file. The port budgets
count from the mean clock arrival at the block's registers, and the written files name
the register clock pin that stands for it. Each file reads on the netlist without a
warning.

2.3 Timing models
-----------------

Each model is written in a session of its own corner, from the functional constraints
without their driving cells. The setup and hold tables of a model contain the block's
5% on-chip variation, because a reader does not derate timing checks. The
clock-to-output tables hold delays without it, and the reader applies its own cell
delay derate to them. The models therefore match the block when the top derates cell
delays by 5%, as the block's own sign-off does. The outputs s_axi_bresp[0],
s_axi_rresp[0] and scan_out are constant in functional mode and carry no timing.

The check compares each model with the flat block at the same corner, the routed netlist
with its SPEF under the same constraints, for the setup and hold time of every rx, s_axi
and sym_ready input and the clock-to-output delay of every sym and s_axi output. A
figure may differ by 20 ps at most, and on the views of release 2.4 the largest
difference is 4.2 ps at 140 MHz and 3.0 ps at 160 MHz (run 61; 2.7 and 2.4 ps on those
of release 2.3, run 59).
The check was seen to fail on a model with one setup table raised by 0.1 ns (by 100 ps
at that port), on an abstract without the sym_valid pin, on the project's own SDC in
place of a written one, and with one view missing.

From revision 3 on, core_rst_n reaches s_axi_awready, s_axi_wready and s_axi_arready
through a combinational arc. Its input delay counts from a reference pin inside the
block that the model lacks, so the check compares these paths as delays from pin to pin
(the largest difference on the views of run 31 is 5.3 ps) and leaves them out of the
clock-to-output figures. It was seen to fail on a model with one such arc 0.1 ns late.
From release 2.0 on the check also compares the setup and hold checks of core_rst_n
against axi_clk with the flat block. Hold must agree within 20 ps. The models' setup
times of core_rst_n are pessimistic: the model writer counts the enable checks of the
AXI slave's two clock gates with more time than the flat block needs, 197 to 1110 ps on
the views of release 1.3. A pessimistic setup asks the modem for core_rst_n earlier than
the block needs, which is safe, so the check accepts it as long as the model's setup
time, the 4.0 ns input delay and the setup uncertainty still fit the axi_clk period, and
reports the excess. A model that is optimistic by more than 20 ps, or that lacks one of
the four checks, fails. The check was seen to fail on a model with one setup table 91 ps
below the flat block (1.2 ns below the written one) and on a model without the hold
checks. The checks of core_rst_n against core_clk, which come from the core-side synchronizer, are not
compared, because the model carries them without the exception that the constraints set
there.

=================
3. Pin placement
=================

The sample and symbol pins share one stretch of the south edge, centered on the die.
They run west to east in the order of the neighbor port lists in the td_rake Interface
Specification, section 3, with bit 0 of each bus westmost. The front end and the
deinterleaver should place their ports in the same order, so that the buses need no
crossing at the top. All south pins are on Metal2 at a pitch of 3.84 um, and all west
pins on Metal3 at 2.52 um, with 10.08 um between groups. The positions below are pin
centres in um from the lower left corner of the die (runs 18, 20 and 26).

=======  ========================================================  ======================
Edge     Pins in order                                             Position
=======  ========================================================  ======================
South    rx_valid, rx_chip_phase[2:0], rx_sample0_i[7:0],          x = 930.24 to 1064.64
         rx_sample0_q[7:0], rx_sample1_i[7:0], rx_sample1_q[7:0]
South    sym_valid, sym_ready, sym_channel[1:0], sym_data[15:0]    x = 1068.48 to 1141.44
West     test_mode, scan_en, scan_in[7:0], scan_out[7:0]           y = 299.88 to 342.72
West     AXI write channel: awaddr, awprot, awvalid, awready,      y = 355.32 to 501.48
         wdata, wstrb, wvalid, wready, bresp, bvalid, bready
West     core_clk, axi_clk, core_rst_n, axi_rst_n                  y = 514.08 to 521.64
West     AXI read channel: araddr, arprot, arvalid, arready,       y = 534.24 to 665.28
         rdata, rresp, rvalid, rready
=======  ========================================================  ======================

The exact pin shapes are those of the LEF abstract.

======================
4. Supply and grid
======================

The block has one supply net and one ground net, shared by the standard cells and the
SRAMs. Inside the block the grid uses Metal1 rails, horizontal Metal5 straps of 2.2 um
at a pitch of 45.36 um and vertical TopMetal1 straps of 5.0 um at a pitch of 60.48 um.
The TopMetal1 straps are the supply pins of the block, 34 for VDD and 34 for VSS.

TopMetal2 belongs to the modem, and the block draws nothing on it. The block's
sign-off assumes that the modem runs horizontal TopMetal2 straps over the block at a
pitch of 100 um from y = 50 um, and connects them to the block's TopMetal1 straps at
each crossing. The static IR-drop sign-off of the block feeds its grid at these
crossings, so a coarser TopMetal2 pitch or a missing connection invalidates it.

The limit of the block is 3% static drop per rail at full-load activity, counted from
those crossings. At sign-off's workload the block drops 0.52% (6.21 mV) at its worst
point at 140 MHz and 0.89% (10.7 mV) at 160 MHz (run 61; 0.78% and 0.94% in release 2.3,
run 59). Both worst points lie on VDD at the axi_clk pin buffer at the west edge (13.4,
514.5 um). The drop in the modem's TopMetal2 grid adds to it and belongs to the budget of
the top level.

=============
5. Clocks
=============

axi_clk is core_clk divided by two from the same source, and its rising edges coincide
with every other rising edge of core_clk. The block crosses between the two clocks
without a synchronizer and times that crossing as synchronous, with one core_clk period
in each direction. Only the resets are synchronized. The AXI4-Lite port is timed on
axi_clk itself.

The modem must deliver both clocks as one skew group, with the skew between the two
clock pins within 0.15 ns either way. The constraints of both modes reserve this on the
crossing paths alone, as an inter-clock uncertainty of 0.35 ns for setup and 0.20 ns
for hold (the uncertainty of each clock plus 0.15 ns), so a layout that passes sign-off
also meets the allowed skew. Run 26 passed setup and hold with that reservation.

Each clock pin drives exactly one buf_8 placed beside it, within 11 um of the pin in both
grades, and the trees of the block run from that buffer (td_rake Rake Demodulator
Specification, section 13.3). The modem's clock driver therefore sees a small load at
each pin, and the wire and buffers inside the outline are the block's own power. The
pin capacitances are read from the Liberty views of each grade and are listed below
(run 61). They are the buffer's input and the wire to it, which is up to 10.4 um long.

==========  ================  ================  ================  ================
Pin         140 MHz, slow     140 MHz, fast     160 MHz, slow     160 MHz, fast
==========  ================  ================  ================  ================
core_clk    10.4 fF           11.8 fF           10.3 fF           11.7 fF
axi_clk     10.1 fF           11.5 fF           10.1 fF           11.5 fF
==========  ================  ================  ================  ================

Inside the block the core_clk tree reaches the registers 1.83 to 2.17 ns after the pin
at the slow corner and the axi_clk tree 0.86 to 1.04 ns at 140 MHz, and 1.78 to 2.10 ns
and 0.83 to 1.00 ns at 160 MHz (run 61, router's extraction, spare flops included). Release 2.1, whose first
core_clk buffer stood in the root region 1 mm from the pin, gave 2.07 to 2.36 ns and
0.87 to 0.97 ns at 140 MHz.

The port budgets count from the mean arrival at the registers, so the modem's clock
latency to the pins moves the budgets as it moves the neighbors' clocks. In shift mode
both clock pins carry the same 50 MHz test clock, within the same 0.15 ns.

The margins left at the ports, with the budgets of the Interface Specification
applied as input and output delays, are listed below for both grades. They are the worst
slacks of the paths from or to each group on the routed netlist with the router's
extraction, 5% on-chip variation and the functional constraints, one corner in each
session (run 61, make port-margins). The s_axi outputs include the cut of the readies by
core_rst_n, and the core_rst_n row the bound into the core-side synchronizer.

==================  ============  ======================  ======================
Ports               Budget        140 MHz, setup slow     160 MHz, setup slow
                                  and hold fast (ns)      and hold fast (ns)
==================  ============  ======================  ======================
rx inputs           3.2 ns in     1.610, 0.110            0.777, 0.112
sym_ready           2.9 ns in     0.898, 0.170            0.733, 0.150
sym outputs         2.9 ns out    2.696, 0.152            1.804, 0.126
s_axi inputs        7.1 ns in     4.197, 0.094            3.001, 0.105
s_axi outputs       7.1 ns out    1.758, 0.532            0.309, 0.255
core_rst_n          4.0 ns in     1.165, 0.192            0.368, 0.106
==================  ============  ======================  ======================

=============
6. Resets
=============

core_rst_n and axi_rst_n are active low, and each is released inside the block through a
two-flop synchronizer. Either can be asserted alone, and the outcome of each case is
given in the td_rake Interface Specification, section 9. In functional use test_mode and
scan_en must be held at 0. The modem must provide the resets as listed below, for
releases 1.3 and 2.0 to 2.4 (revision 3), in both grades. Releases 1.0 to 1.2 need
only the asynchronous row of axi_rst_n for both.

==========  ===================================================================================
Reset       Requirement on the modem
==========  ===================================================================================
core_rst_n  Driven by a register of the reset controller clocked by axi_clk, or by core_clk on
            the edges that coincide with rising edges of axi_clk, on a tree balanced to the
            block's (section 5). Both edges arrive 0 to 4.0 ns after a rising edge of axi_clk,
            counted from its mean arrival at the block's registers. Low for at least four
            axi_clk periods (57.1 ns at 70 MHz, 50.0 ns at 80 MHz). It may fall at any time,
            also without clocks, only while axi_rst_n is low or arrives with it or earlier
            (power-on).
axi_rst_n   Any reset source, asynchronous assertion at any time. Low for at least two
            axi_clk periods (28.6 ns at 70 MHz, 25.0 ns at 80 MHz) with axi_clk running,
            because from release 2.3 on the AXI handshake registers clear only at its edges.
            It must reset the AXI4-Lite master as well, whose outputs may change at any time
            after the fall: the block needs no bound on them.
==========  ===================================================================================

core_rst_n cuts the AXI readies directly, so a ready falls within the cycle in which
core_rst_n falls and no transfer completes at an edge at which it is low. The timing above
keeps master and slave in agreement on that edge, and the block's SDC times core_rst_n as
an axi_clk input with these delays. The Liberty views carry the arcs from core_rst_n to the
three ready outputs and its setup and hold checks against axi_clk.

A fall of axi_rst_n reaches the AXI slave's flops that take a transfer before it reaches
the ready outputs, so the block takes no transfer at an edge at which its port shows no
ready, and a write is applied whole or not at all (td_rake Interface Specification,
section 9). A fall 3.0 ns or more before a rising edge of axi_clk, counted from its mean
arrival at the block's registers, is seen by the slave at that edge, and the ready
outputs are 0 within 6.0 ns of the fall. A master that completes a handshake on a ready
that the port still shows after the fall loses that transfer, as it loses every
transfer in flight with the reset. The slave takes a write's address, data and strobes
at the edge at which its ready rises, a period before it can take the write, so a
master reset by the same axi_rst_n may change its outputs at any time after the fall.
make reset-fall-axi times the block's side with the fall at that reference edge, in
make signoff for both grades, and its figures are listed below (run 61).

==============================================  ==================  ==================
Figure                                          140 MHz             160 MHz
==============================================  ==================  ==================
Fall before an edge that the slave sees, slow   2.061 ns            1.907 ns
Fall of the ready outputs after axi_rst_n       1.692 to 4.602 ns   1.419 to 3.962 ns
Ready fall after the slave has seen it, fast    +0.704 ns           +0.489 ns
Ready fall after the slave has seen it, slow    +2.014 ns           +1.500 ns
==============================================  ==================  ==================

The block's core registers, the symbol port among them, clear asynchronously on
core_rst_n. At the slow corner the cleared symbol port shows 4.7 ns after the pin at 140
MHz and 4.8 ns at 160 MHz on the layouts of release 2.4 (run 61). That is later than the
4.24 ns and 3.35 ns that the 2.9 ns output delay leaves in the period, so sym_valid,
sym_channel and sym_data can change at the first core_clk edge after core_rst_n falls,
and are 0 within their output budget from the second edge on (make reset-clear: +3.141
ns at 140 MHz and +1.295 ns at 160 MHz at the slow corner). The deinterleaver must be reset by the same core_rst_n, or ignore the
symbol port at that first edge. Both grades keep this requirement, because no base-layer
change removes it (td_rake Rake Demodulator Specification, section 21.4).

The same clear reaches the register acknowledge and its read data, which the AXI side
samples at every axi_clk edge. A transfer in flight when core_rst_n falls ends as the
Interface Specification, section 9, gives only if that clear lands clear of the first
axi_clk edge after the fall. make reset-clear-axi times it from core_rst_n at its latest
arrival, 4.0 ns after an axi_clk edge, through the core-side synchronizer and the clear
of the acknowledge registers to the 81 AXI registers that they reach, in make signoff.
The acknowledge clears 3.7 ns after the pin at 140 MHz and 4.0 ns at 160 MHz, and the
checks are listed below (run 61).

==================================  ==========================  ==========================
Check                               140 MHz                     160 MHz
==================================  ==========================  ==========================
Setup at the first edge, slow       +3.587 ns,                  +1.969 ns,
                                    u_axi.request_wdata[0]      u_axi.request_wdata[1]
Hold at the edge of the fall, fast  +1.487 ns, u_axi.rdata[15]  +1.609 ns, u_axi.rdata[11]
==================================  ==========================  ==========================

=============
7. Scan
=============

The block has eight scan chains of 1,384 or 1,385 flops, 11,075 scan flops in all.
Chain i runs from scan_in[i] to scan_out[i]. Chains 1 to 6 pass between the axi_clk and
the core_clk flops through one lockup latch each, six in all. The four flops of the core
and AXI reset synchronizers at the top level are left out of the chains. The SRAMs are not scanned, and their
BIST inputs are tied inactive inside the block. The last flop of each chain reaches
scan_out through an AND with test_mode, so scan_out is 0 in functional use. The test
pins are used as listed below.

==========  ===============================================================================
Pin         Use
==========  ===============================================================================
test_mode   1 for the whole test. Bypasses the reset synchronizers, so that core_rst_n
            and axi_rst_n reach the flops directly, and opens scan_out.
scan_en     1 to shift, 0 to capture. Opens every clock gate while high. Timed with a
            5 ns budget at the 50 MHz shift clock.
scan_in     chain inputs, 5 ns budget in shift
scan_out    chain outputs, 5 ns budget in shift
==========  ===============================================================================

Both clock pins carry the same test clock, and capture runs at the shift clock. The
resets must be held high during shift and capture, and change only between bursts,
since the bypass takes them to every flop without a synchronizer. ``make scan-shift``
shifts a pattern through every chain of the routed netlist.

=================
8. Spare cells
=================

The layout carries spare cells, so that a later logic fix can be made in the metal
layers alone. Each unit region but the clock root region holds clusters of them. The
AXI slave and register regions at the west edge hold three port clusters each, and the
other regions one cluster for each 60,000 um2 of region (two in each finger and in the
code unit and the combiner), spread along the region's long side, 28 clusters and 564
cells in all (td_rake Rake Demodulator Specification, section 21.2). The clusters hold
the cells below.

=====================  =============  =============  ========================================
Cell                   Port cluster   Other cluster  Note
=====================  =============  =============  ========================================
sg13g2_inv_2           2              2
sg13g2_buf_2           1              1
sg13g2_nand2_1         4              2
sg13g2_nor2_1          4              2
sg13g2_and2_1          2              1
sg13g2_or2_1           1              1
sg13g2_xor2_1          1              1
sg13g2_mux2_1          1              1
sg13g2_a21oi_1         2              1
sg13g2_o21ai_1         2              1
sg13g2_sdfrbpq_1       1 (axi),       1              held in reset; in a port cluster on
                       2 (regs)                      axi_clk, and in regs also on the
                                                     register block's gated core_clk;
                                                     clock tied low elsewhere
sg13g2_tielo           6 (axi),       4              the inputs of the cluster, at most
                       7 (regs)                      eight pins each
=====================  =============  =============  ========================================

Every spare input but the clock of a port cluster's flop is tied low and every output is
open. The cells are named spare_REGION_INDEX_KIND_COPY (spare_finger_3_1_nand2_1_0, for
example), with tie cells spare_REGION_INDEX_tie_N. No spare flop is in a scan chain. Six
port-cluster flops are sinks of the axi_clk tree and count as ungated axi_clk flops in
the clock-gating figure, and the three second flops of the regs clusters are sinks of
the register block's gated core_clk and count as gated flops. The other spare flops have
no clock and, like every spare gate, stay out of it. A fix uses the spares of the region in which the changed logic
lies, and those of neighbouring regions where they do not suffice: it disconnects the
inputs that it needs from their tie net and routes the new connections on the existing
layers. A fix that needs a register takes a port-cluster flop on the clock of the logic
that it joins and connects its reset pin to that logic's reset. Such a register is not
in a scan chain unless the fix stitches it.

=================
9. Power figures
=================

Standard-cell power is taken on the routed netlist with extracted parasitics and the
activity of the testbench run of each load, from 60 us on, at the typical corner
(1.20 V, 25 C), with the chip strobes at the nominal chip rate of 1.2288 Mcps, 113.7
cycles apart at 140 MHz and 130.2 at 160 MHz. Each clock tree counts from the buffer at
its pin (section 5). The figures of run 61 (``make power-final``) are listed below. The
SRAMs add about 0.03 mW at full load and are not included.

=========  ==========================================================  ================  ================
Load       Definition                                                  140 MHz           160 MHz
=========  ==========================================================  ================  ================
Full       every finger enabled at distinct offsets, four channels at  4.567 mW          4.661 mW
           8-chip codes, STS, sym_ready always high (workload run)
Partial    two fingers, fundamental channel alone at 8-chip codes      1.499 mW, 32.81%  1.550 mW, 33.25%
           (partial run)
Idle       no finger enabled, all four channels enabled, strobes and   0.573 mW, 12.54%  0.622 mW, 13.35%
           both clocks running (idle run)
=========  ==========================================================  ================  ================

The specification limits idle power to 15% of full load and partial load to 40%, and
both grades meet both limits. Most of the idle power is the ungated clock root, the root
flops and the code unit's history, which follow the clock or the chip rate
(specification, section 22.6, with the idle power by group). In release 2.3 idle was
12.51% at 140 MHz and 13.49% at 160 MHz (run 59), and in release 2.1 14.61% and 15.73%
(run 45).

================================
10. Work left to the chip level
================================

The block carries no metal or active fill, and its density rules were not checked. The
chip level must fill the block's area on every layer and check the density rules on the
merged chip, together with the DRC deck's extra rules. The extra rules found no marker
on the block's own GDS of release 2.0 (run 37), as on that of release 1.1 (run 25). On
the GDS of release 2.1 they did not finish within the time-out of the sign-off run (run
49). On both GDS of release 2.2 they found no marker (run 54), on both of release 2.3
neither (run 59), and on both of release 2.4 neither (runs 63 and 64), where the deck's other
rules find nothing either. The TopMetal2 straps and their vias onto the
block's TopMetal1 pins, as assumed in section 4, are the modem's to draw.

=====================
11. Revision 2
=====================

Release 1.2 carries revision 2 of the block, made as an ECO in the metal layers on the
layout of release 1.1 (td_rake Rake Demodulator Specification, section 19).

11.1 What software sees
-----------------------

A read or write of an address that holds no register is answered with SLVERR. The read
returns zero data, and the write changes nothing. The registers of finger indexes 6
and 7 are unmapped. The ID register reads 0x7D4A0206. Every other register, and every
answer to a mapped address, is that of revision 1. Software that probes the map by
reading unmapped words must expect SLVERR there, and software that must run on both
revisions can tell them apart by ID[15:8].

11.2 What integration sees
--------------------------

Ports, pins, pin order, outline, supply pins, clock tree and every cell position are
those of release 1.1, so the LEF of release 1.2 has the pins of release 1.1 and the
floorplan of the modem does not change. Only the antenna areas of s_axi_wready and
s_axi_rdata[7] differ in the LEF, because the ECO drew the wires on their nets again
(make eco-check-lef). The hand-off views are rebuilt from the ECO'd
layout and read back as in section 2.3. Timing at the ports and power move only by the
few wires that the ECO drew again. The run record of the ECO (run 28) lists the
figures against release 1.1.

11.3 Spares left
----------------

The ECO takes 21 spare gates, listed below by cluster, and leaves 411 of the 432 spare
cells free, all 24 spare flops among them.

=============  =========================================================
Cluster        Spares taken
=============  =========================================================
axi_0          a21oi, inv, nand2 (two), nor2 (two), o21ai
regs_0         a21oi, and2, nand2 (two), nor2 (two), o21ai, xor2
finger_0_0     a21oi, mux2, nand2, nor2, o21ai
mrc_0_0        a21oi
=============  =========================================================

The AXI cluster keeps an inverter, a buffer, an and2, an or2, an xor2 and a mux2, and
the register cluster two inverters, a buffer, an or2 and a mux2, each with its flop. A
further fix of the register port finds its a21oi in the clusters finger_0_1 and
mrc_2_0, and its o21ai in finger_0_1, mrc_0_0 and mrc_2_0.

=====================
12. Revision 3
=====================

Release 1.3 carries revision 3 of the block, made as a second ECO in the metal layers on
the layout of release 1.2 (td_rake Rake Demodulator Specification, section 20).

12.1 What the modem provides
----------------------------

core_rst_n must come from a register of the reset controller with the timing of section
6: both edges 0 to 4.0 ns after a rising edge of axi_clk, and at least four axi_clk periods
low. Only while axi_rst_n is low, or falls at the same time, may core_rst_n fall
asynchronously, as at power-on. A modem that cannot meet this timing must keep release
1.2, whose readies do not depend on the timing of core_rst_n.

12.2 What software sees
-----------------------

The ID register reads 0x7D4A0306. While the core is in reset, no AXI transfer is
accepted: the master's request waits on ready and is accepted after the release, as in
the earlier revisions. A transfer in flight when core_rst_n falls is answered with SLVERR
as before. Every register and every answer outside a core reset is that of revision 2.

12.3 What integration sees
--------------------------

Ports, pins, pin order, outline, supply pins, clock tree and every cell position are those
of release 1.1, so the LEF of release 1.3 has the pins of release 1.1, with the antenna
areas of s_axi_wready and s_axi_rdata[7] as in release 1.2 (make eco-check-lef). The
timing views gain arcs from core_rst_n to s_axi_awready, s_axi_wready and s_axi_arready,
and setup and hold checks of core_rst_n against axi_clk (section 2.3). The views' SDC
times core_rst_n as an axi_clk input with 0 to 4.0 ns. At the slow corner the cut of a
ready by core_rst_n is now the block's worst functional setup path, +1.140 ns, with the
4.0 ns input delay and the 7.1 ns output budget. The figures of the ECO are in its run
record (run 31).

12.4 Spares left
----------------

ECO 2 takes an and2 and a mux2 of the AXI cluster and puts the xor2 of the register
cluster that ECO 1 took back on its tie nets. After it, 22 spare gates are in use and 410
of the 432 spare cells are free. The west-edge clusters keep the gates below, and the
Rake Demodulator Specification, section 20.4, gives the spare distribution that the next
base-layer revision should carry.

=============  ===========================================
Cluster        Free gates after ECO 2
=============  ===========================================
axi_0          inv, buf, or2, xor2
regs_0         inv (two), buf, or2, mux2, xor2
=============  ===========================================
