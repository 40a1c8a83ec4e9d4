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
port on axi_clk at 70 MHz. The outline is a 2:1 rectangle with its long edge south,
where the RX front end and the deinterleaver abut. The block has six fingers and about
46,000 placed cells, more than the specification's about 30,000, for the reason given
in the td_rake Rake Demodulator Specification, section 18. Its size and the other
physical figures of the current layout are given in the README's results table.

The ports, their budgets and the behavior at them are specified in the td_rake
Interface Specification. These notes cover what the modem team needs to place, supply,
clock and test the block.

=================
2. Hand-off views
=================

The Makefile builds all views from a clean checkout, and none of them is committed.
The views handed to the modem team are listed below.

=======================  ==================================================================
View                     Content
=======================  ==================================================================
GDS                      full layout with the SRAMs merged
LEF abstract             outline, pins, supply straps and obstructions
Liberty, slow            timing model at slow_1p08V_125C
Liberty, fast            timing model at fast_1p32V_m40C
Netlist                  scan-inserted Verilog netlist of the routed block
SPEF                     parasitics extracted from the routed block
SDC, func                functional constraints (core_clk, axi_clk, port budgets)
SDC, shift               scan shift constraints (50 MHz test clock on both clock pins)
=======================  ==================================================================

=================
3. Pin placement
=================

The sample and symbol pins share one stretch of the south edge, centered between the
two lower SRAMs. They run west to east in the order of the neighbor port lists in the
td_rake Interface Specification, section 3, with the rx pins to the west, the sym pins
to the east and bit 0 of each bus westmost. The front end and the deinterleaver should
place their ports in the same order, so that the buses need no crossing at the top.

The west edge holds the AXI4-Lite, clock, reset and test pins. The clocks and resets
sit in the middle of the edge, the AXI pins lie around them in port order, and the
test pins lie south of the AXI pins. The AXI slave of the block sits beside these pins.
Pin layers and exact positions are those of the LEF abstract.

======================
4. Supply and grid
======================

The block has one supply net and one ground net, shared by the standard cells and the
SRAMs. Inside the block the grid uses Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps. The TopMetal1 straps are the supply pins of the block.

TopMetal2 belongs to the modem, and the block draws nothing on it. The modem runs
horizontal TopMetal2 straps over the block at a pitch of 100 um and connects them to
the TopMetal1 straps of the block at each crossing. The static IR-drop sign-off of
the block feeds its grid at these crossings, so a coarser TopMetal2 pitch or a
missing connection invalidates it.

The limit of the block is 3% static drop per rail at full-load activity, counted from
those crossings. The drop in the TopMetal2 grid of the modem adds to it and belongs to
the budget of the top level.

=============
5. Clocks
=============

axi_clk is core_clk divided by two from the same source, and its rising edges coincide
with every other rising edge of core_clk. The block crosses between the two clocks
without a synchronizer, and times that crossing as synchronous with one core_clk period
in each direction. Only the resets are synchronized. The AXI4-Lite port is timed on
axi_clk itself.

The crossing is timed with the edges of both clocks at the same time at the block pins,
so any skew between the pins is taken from the slack of the crossing paths. An axi_clk
edge that arrives late takes its skew from the setup slack of the paths into core_clk
and from the hold slack of the paths into axi_clk, and an early one the reverse. The
worst slacks of the crossing paths on the layout of run 09, with the router's own
extraction, are listed below.

=====================  ======  ======  ===========  ===================================
Paths                  Check   Corner  Slack (ns)   Skew it allows
=====================  ======  ======  ===========  ===================================
axi_clk to core_clk    setup   slow    3.29         axi_clk up to 3.29 ns late
axi_clk to core_clk    hold    fast    0.17         axi_clk up to 0.17 ns early
core_clk to axi_clk    setup   slow    1.47         axi_clk up to 1.47 ns early
core_clk to axi_clk    hold    fast    0.74         axi_clk up to 0.74 ns late
=====================  ======  ======  ===========  ===================================

The hold slacks bind, so axi_clk may reach its pin at most 0.17 ns before core_clk and
at most 0.74 ns after it. The core_clk to axi_clk setup figure is a scan data input of
an AXI-side register, and the functional paths have 3.43 ns. The modem must deliver
both clocks as one skew group, with the skew between the two pins within 0.15 ns either
way. The constraints of both modes reserve this margin on the crossing paths alone, as
an inter-clock uncertainty of 0.35 ns for setup and 0.20 ns for hold, which is the
uncertainty of each clock plus 0.15 ns. A layout that meets timing therefore also
meets the allowed skew. The figures above come from a layout built before the
reservation.

The port budgets count from the clock edge at the block pin. In shift mode both clock
pins carry the same 50 MHz test clock, within the same 0.15 ns.

=============
6. Resets
=============

core_rst_n and axi_rst_n are active low with asynchronous assertion, and each is
released inside the block through a two-flop synchronizer. They may come from any reset
source of the modem and need no timing relation to the clocks, but each must stay low
for the minimum pulse width given in the td_rake Interface Specification, section 9.
Either can be asserted alone, and the outcome of each case is given in the same
section. In functional use test_mode and scan_en must be held at 0.

=============
7. Scan
=============

The block has eight scan chains of equal length within one flop. Chain i runs from
scan_in[i] to scan_out[i]. The test pins are used as listed below.

==========  ===============================================================================
Pin         Use
==========  ===============================================================================
test_mode   1 during test. Bypasses the reset synchronizers, so the reset pins reach the
            flops directly.
scan_en     1 to shift. Opens all clock gates of the block. Timed with a 5 ns budget at
            the 50 MHz shift clock.
scan_in     chain inputs, 5 ns budget in shift
scan_out    chain outputs, 5 ns budget in shift
==========  ===============================================================================

Both clock pins carry the test clock, and lockup latches join the chains where they
pass between the two clock trees. Capture also runs at the shift clock. The SRAMs are
not scanned, and their BIST inputs are tied inactive inside the block. The last flop
of each chain reaches scan_out through an AND with test_mode, so scan_out is 0 in
functional use. The chain lengths are given in the README's results table.

=================
8. Power figures
=================

Standard-cell power is taken on the final netlist with extracted parasitics and the
activity of the testbench run of each load, at the typical corner (1.20 V, 25 C). The
figures for the three loads, from run 06 (``make power-final``), are listed below. The
SRAMs add 0.03 mW at full load and are not included.

=========  ==========================================================  =============  =============
Load       Definition                                                  Power          Share of full
=========  ==========================================================  =============  =============
Full       every finger enabled at distinct offsets, four channels at   4.817 mW       100%
           8-chip codes, STS, sym_ready always high
Partial    two fingers, fundamental channel alone at 8-chip codes       1.718 mW       35.7%
Idle       no finger enabled, strobes and both clocks running           0.791 mW       16.4%
=========  ==========================================================  =============  =============

The specification limits idle power to 15% of full load and partial load to 40%. Idle
power misses its limit by 1.4 points.
