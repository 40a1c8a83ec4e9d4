.. ============================================================================
.. 28_eco1.rst  ECO 1 on the release 1.1 layout
.. ============================================================================

#######################################
Run 28: ECO 1 on the release 1.1 layout
#######################################

ECO 1 makes revision 2 of the register port (td_rake Interface Specification, section
6.1) in the metal layers of the release 1.1 layout (td_rake Rake Demodulator
Specification, section 19). The run built the start layout from the frozen files
and applied the ECO stage as committed in e467004 (a later change of the stage's report
left the patch file the same). It then ran the sign-off of the ECO configuration in a
recording run at commit 76fb53b, without the decks, and the project's own checks on the
ECO'd layout. Run 29 rebuilt the ECO'd layout from a clean checkout of the release 1.2
commit and got the same routed DEF, byte for byte.

Start layout
============

``make final`` on the frozen RTL and scripts, at the pinned thread counts, rebuilt the
routed DEF of release 1.1. Its SHA-256 is that of the release run 26, byte for byte.

::

   9bb7e036b50b7771ca9736374c2ab5971bfa11eb48ad4114c069a99414c5e7ed  build/td_rake/final.def (this run)
   9bb7e036b50b7771ca9736374c2ab5971bfa11eb48ad4114c069a99414c5e7ed  final.def of run 26

The patch
=========

The patched copy's synthesis has 42,626 cells against 42,658 for the frozen RTL, as
the new decode moved the mapping of unrelated logic a little. The ECO stage compared
it with the start netlist at 23,754 end points. It first found every end point of the
start layout equal to the frozen synthesis, and then three changed end points.

===================================  ======================================================
End point                            Fix
===================================  ======================================================
u_axi.error, D                       cone of the patched synthesis on 14 existing nets:
                                     request_address[11:2], s_axi_wready, the inverted
                                     core-alive net after the test-mode bypass, two nets
                                     of the old cone; 19 gates
u_regs.acknowledge_rdata[8], D       net _04198_ replaced by its XOR with _03475_ (the
                                     ID select); 1 gate
u_regs.acknowledge_rdata[9], D       net _04249_ replaced by its AND with _04367_; 1 gate
===================================  ======================================================

The patch took 21 spare gates: 7 in axi_0, 8 in regs_0, 5 in finger_0_0 and 1 in
mrc_0_0 (section 19.3 of the specification gives them by kind). The patched netlist
agreed with the patched synthesis at all 23,754 end points on a third, independent set
of 32,768 patterns. The layout step connected the spares, rewired three pins, removed
the wires of 53 nets and routed them again: global route 2.9 s, detailed route 5.4 s,
no router violation and no antenna violation. The picture below shows the taken spares
(red), the rewired cells (black), the free spares (blue outlines) and the wires drawn
again, by layer (``make eco-picture``, ``scripts/eco_picture.py``).

.. image:: ../doc/eco1.png
   :width: 420
   :alt: ECO 1 at the west edge: taken spares in red, rewired cells in black, redrawn wires by layer

Failed on the way
=================

* The first comparison used even random patterns and found only the response flag. A
  read of ID needs ten address bits at zero and no register bus answer, which even
  patterns hardly reach. Pattern segments sparse and dense in ones (one draw in 2, 4,
  16 and 64) then found all three end points.
* A one-gate fix was first taken on the care set of one pattern set alone: bit 8 was
  replaced by net5053, which the final check found wrong at acknowledge_rdata[8]. Every
  fix is now tried on a second pattern set before it is taken.
* Connecting the first spare stopped the layout step, because the spares are
  dont_touch (tools/README.rst, section 8). A taken spare now loses its dont_touch,
  and a tie net loses the mark only while a pin leaves it.
* The first patch mapped the response flag's whole new cone at once, so the
  acknowledge from the core passed six spare gates across four clusters, and the
  crossing had 0.91 ns of slack at the stage's own estimate. The logic of the inputs
  that the old cone did not read is now mapped on its own, and the late inputs pass two
  gates at the AXI cluster (3.39 ns in the changed-path report with the sign-off
  parasitics). Spares are also moved or swapped
  while the wire falls, with the late nets counted three times.
* With test_mode held at 0 in the patterns, the cut took the core-reset synchronizer's
  flop ahead of its test-mode bypass (review finding E6). The equivalence check, with
  test_mode free, would have failed. Only scan_en is held now.
* A sign-off trial on the ECO'd layout before the test patch (logic, timing, layout and
  decks) failed power and ir, because the revision 1 bench stops on ID 0x7D4A0206. It
  passed the logic, timing and LVS checks and was stopped while its DRC ran the extra
  rules. An earlier trial was stopped when the layout was rebuilt under it.
* ``signoff run --release`` refuses ``--record``, so the figures of the new
  configuration name were recorded in a run of their own at the working bars, without
  the decks (``--record --only`` the other checks), and runs/signoff.csv was committed
  (commit fc613cf).

Sign-off of the ECO configuration
=================================

The recording run passed 26 checks, with record not applicable. Its frozen check kept
eleven items: ports, placement, base layers, pins, pin order, outline and clock tree,
and the wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2. Its goals gave 0
cells added, removed, moved and resized, and 77 nets rerouted, 24 more than the stage
touched, because the router also moved neighbouring wires. Equivalence proved the ECO'd
netlist equal to the patched synthesis, and the rtl check compared it with the patched
RTL. The decks and the lock ran in run 29. The table below compares the figures with the
release run 26.

==================================  ====================  ====================
Figure                              Run 26 (1.1)          Run 28 (ECO 1)
==================================  ====================  ====================
Setup slack func, slow / fast       +1.199 / +2.431 ns    +0.596 / +2.431 ns
Setup slack shift, slow / fast      +4.991 / +7.992 ns    +4.990 / +7.992 ns
Hold slack func, fast / slow        +0.077 / +0.298 ns    +0.077 / +0.298 ns
Hold slack shift, fast / slow       +0.077 / +0.298 ns    +0.077 / +0.298 ns
Clock skew / latency (core_clk)     0.331 / 2.021 ns      0.331 / 2.023 ns
Port skew                           0.175 ns              0.175 ns
Static IR drop                      0.553% (6.638 mV)     0.553% (6.639 mV)
Routed signal wire                  4.311 m               4.317 m
Placed cells, cell area             53,543, 1,129,317     53,543, 1,129,317
                                    um2                   um2
Router violations                   0                     0
Full / partial / idle power         4.575 / 1.572 /       4.575 / 1.572 /
(make power-final)                  0.669 mW              0.669 mW
Idle / partial share                14.63% / 34.35%       14.63% / 34.36%
Bench simulation time               25.4 s                27.2 s (machine
                                                          loaded)
==================================  ====================  ====================

The worst func setup slack at the slow corner is now the read-data path of bit 8,
through the XOR of its fix. The changed paths, with the parasitics of the trial before
the test patch (the same layout) and 5% on-chip variation (``make eco-paths``), are
given in section 19.4 of the specification. Their worst setup slack falls from 1.347 to
0.482 ns at the slow corner on bit 8, from 2.540 to 2.068 ns on bit 9 and from 3.776 to
3.392 ns on the response flag, and their hold slack stays or rises. The worst path of
the sign-off report (0.596 ns) and that of the project's script (0.482 ns) differ
because the script times a single corner with a plain derate.

Tests of revision 2
===================

The revised bench passed its twelve runs on the patched RTL in 29.3 s of simulation
(26.5 s before). On the revision 1 RTL every run fails on the ID, and with only the ID
revised four runs fail on the unmapped responses:

::

   idle: idle command 7: read of 01c: expected response 10 got 00
   collide: collide command 716: read of 01c: expected response 10 got 00
   resets: unmapped read in traffic: read of 224: expected response 10 got 00
   axi: reset value: read of 01f: expected response 10 got 00

At the release bars, with the design's own bench alone, the mutation check on the
patched RTL caught 27 of 30 drawn mutants and 15 of 20 in control logic (90% and 75%,
bars 85% and 70%). The survivors are those of release 1.1 (run 26). The draw put no
mutant into the new decode or the ID constant, so 18 mutants of that logic were made by
hand in a scratch copy (each comparison bound, the finger and estimate ends, the
word-offset limit, stuck terms, an error on writes or reads alone, nonzero unmapped
data, ID bit flips). The axi run alone caught 17. The last one marks 0xFFC unmapped,
which it already is, so it changes nothing. At the working bars, with the gate bench,
the recording run caught 93% and 85%.

Own checks
==========

The project's checks ran on the ECO'd routed netlist with the revised testbench and
model (make eco-scan-shift, eco-four-state, eco-gating, eco-power-final,
eco-check-views, eco-check-lef).

===================================  ==============================================
Check                                Result
===================================  ==============================================
scan shift                           PASS, all eight chains in the order of release
                                     1.1
four-state                           BENCH PASS, idle run on the routed netlist
gating                               PASS, 99.64% (the 432 spare cells left out)
power-final                          PASS, idle 14.63%, partial 34.36% of 4.575 mW
check-views                          VIEWS PASS, worst difference 4.9 ps of 20 ps
LEF pins against release 1.1         PASS, 192 pins equal in shape, layer, direction
                                     and use; the antenna areas of s_axi_wready and
                                     s_axi_rdata[7] changed with their redrawn wires
eco-equiv (run after run 29, on      EQUIVALENT, exit 0: the ECO'd routed netlist
this build)                          against the patched RTL, scan_en held at 0
===================================  ==============================================

Not checked here: the deck's extra rules on the ECO'd GDS ran separately (run 29), and
density is unchecked, as for release 1.1, because the block carries no fill.
