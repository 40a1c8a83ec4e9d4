.. ============================================================================
.. 50_idle_groups.rst  Idle power of releases 1.1 and 2.1 by clock-tree group
.. ============================================================================

##################################################
Run 50: idle power by group
##################################################

Release 2.1 met the idle target at 140 MHz (14.61% of full load) and missed it at 160
MHz (15.73%), and the first clock buffer by its pin raised both (run 45). The idle run
had only been given as one figure, so make power-groups now sums the power of every
cell of the idle run of the routed netlist into groups (scripts/power_groups.tcl and
scripts/power_groups.py). The groups follow the clock trees from their pins. Cells up to
the root-level gates are the trunk, except the root flops' line, every cell behind a
root-level gate belongs to that gate's unit, and the code unit and the axi_clk tree are
taken whole. Logic gates carry no unit in their names after synthesis, so they form
one group. Dynamic power is given by group and leakage as a group of its own. The power
is that of make power-final (typical corner, extracted parasitics, strobes at the
grade's nominal chip rate), and the sum of the groups equals the run's power report
within 0.1% in every column. The check fails when a cell has no figure or the sum
differs, and it did so with the pin buffer's figure taken out of the run's table
("FAIL: no power figure for core_clk_pin_buffer", "sum 663.4 uW differs from the
report's 716.7 uW").

Release 1.1 was built from its commit (691a0fa) and its idle run gave 14.63% of full load
as recorded. Its first core_clk buffer stood 114 um from the pin and drove the 1.06 mm
trunk to the root region, so that wire counts in its trunk group. In release 2.1 the
pin's own net carries the trunk, which the table leaves out. Variant f of run 51 is the
2.1 RTL with the clock root of release 2.2: one buf_8 beside each clock pin and one level
of buf_2 leaves (section 13.3 of the specification), with the trunk counted.

=================================================  =======  =======  =======  =======  =======
Idle power (uW)                                    1.1,     2.1,     2.1,     f,       f,
                                                   140      140      160      140      160
=================================================  =======  =======  =======  =======  =======
Trunk and root buffers of core_clk                 127.7    99.5     112.0    84.6     98.2
Root flops and their delay line                    159.6    158.7    181.8    156.5    181.1
Root-level unit gates                              33.0     33.2     37.5     33.1     37.7
Branches of the four MRCs                          95.6     95.5     102.6    95.5     102.5
Branch of the register banks                       15.7     14.3     14.5     14.3     14.5
Branches of fingers, combiner, filter, queue       5.8      5.9      5.9      5.9      5.9
Code unit (gates, branches, logic)                 118.4    117.5    117.8    117.3    117.8
axi_clk tree, its flops and the AXI slave          55.6     77.9     89.9     69.8     79.6
Spare cells on both trees                          0.0      8.7      9.9      8.7      9.9
Logic gates from synthesis                         15.5     16.0     18.3     16.3     17.6
Repair, port, reset and scan_en buffers, fill      27.8     24.7     27.9     24.0     29.7
Leakage                                            14.6     14.5     14.7     14.6     14.8
Total                                              669.2    666.3    732.7    640.5    709.3
Share of full load                                 14.63%   14.61%   15.73%   14.11%   15.28%
=================================================  =======  =======  =======  =======  =======

The spare flops that release 2.0 added on both trees (section 21.2) are the spare row
and lengthen the axi_clk root line, which is why that tree draws more than in release
1.1.

Reading
=======

Four groups make up 80% of idle at 160 MHz in release 2.1, and the next paragraphs take
them from the largest.

The root flops and their line (181.8 uW) are the 28 flops that must see every edge: the
registered enables of the 13 unit gates, the four MRCs' warm flags, the code unit's
strobe, port and bank flags, the register block's gate enable and access flags, and the
two-stage synchronizers of the core reset and of the register block's AXI reset. A buf_4, three delay cells and
four buf_2 leaves hold their arrival near the mean of the registers, as shift mode needs
(section 13.3). Each flop draws 3.6 to 5.2 uW at 160 MHz and the line about 70 uW. No
change was made to this group, because each flop is needed by the gating itself.

The trunk (112.0 uW without its wire, about 160 uW with the wire of run 45's pin buffer)
is the group that the pin buffer moves into the block. The builder's root had six
buffers in three levels, five of them buf_8, for 21 loads in the root region. One level of buf_2 leaves behind the pin
buffer serves them (variant f), so the trunk with its wire costs less than the builder's
root without it: 98.2 uW against 112.0 at 160 MHz.

The code unit (117.8 uW) shifts the 510 flops of the PN history and the 255 of the long
code history once a chip, at every grade, and its sample register takes every rx_valid.
That work follows the chip rate and is the same at both grades. A history in a pointer
ring would clock one entry a chip, but it changes the readers of every finger, and it was
left for a later release.

The four MRC branches (102.6 uW) open at every strobe for three to four cycles, 2.5% of
the time, even with no finger enabled (section 13.1 of release 2.1), although nothing in
the unit changes at most of those strobes. This is the largest group that the RTL can
remove without changing the function, and run 51 gives the change.

The axi_clk tree (89.9 uW) loses 10 uW with the new root. Its 12 ungated flops and six
spare flops are kept.
