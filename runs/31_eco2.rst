.. ============================================================================
.. 31_eco2.rst  ECO 2 on the release 1.2 layout
.. ============================================================================

#######################################
Run 31: ECO 2 on the release 1.2 layout
#######################################

ECO 2 makes revision 3 of the block (td_rake Interface Specification, sections 6.1 and
9) in the metal layers of the release 1.2 layout (td_rake Rake Demodulator
Specification, section 20). Each AXI ready is cut by the raw core_rst_n, so no
handshake completes at an edge at which the core is in reset (review finding E4). The
run rebuilt the start layout through ECO 1 with the revised stage, applied ECO 2, ran
the sign-off of the ECO 2 configuration in parts (``build/signoff/eco2_trial1`` to
``eco2_trial3``, and a recording run), and the project's own checks on the ECO'd
layout. The release run 32 rebuilt it all from a clean checkout.

Start layout
============

The ECO stage of ECO 1 was changed in two places: ``scripts/eco_patch.py`` took new
options, all off for ECO 1, and ``flow/eco.tcl`` lifts dont_touch from spares alone. Run
again on ECO 1's inputs, the stage wrote ECO 1's patch file and report unchanged and the
ECO'd DEF of release 1.2 byte for byte.

::

   5fd73ab4ebc7ef1bedbd3fd86fe6074545394d98358523348dd2f507f57fee20  build/td_rake_eco1/final.def (this run)
   5fd73ab4ebc7ef1bedbd3fd86fe6074545394d98358523348dd2f507f57fee20  ECO'd DEF of run 29

The patch
=========

The copy with both ECOs' patches synthesized to 42,511 cells (42,626 for revision 2).
The stage compared it with the release 1.2 netlist at 23,754 end points, found every
end point of the start layout equal to the synthesis of revision 2, paired one
register that synthesis had renamed (request_write, now a flop with a synchronous
clear, by its output net), and found 87 changed end points: 81 register inputs of the
AXI slave, the enables of its payload and response clock gates, the ports
s_axi_awready, s_axi_wready and s_axi_arready, and read-data bit 8 of the register
block. The fixes are listed below, each with the changed end points that it set right
on the layout with the fixes before it.

=====================================  =====================================================
Fix                                    End points set right
=====================================  =====================================================
u_axi.write_ready replaced by its AND  80, s_axi_awready and s_axi_wready among them; the
with net12388 (buffered core_rst_n)    scan data pin of the next chain flop stays on the
at every load but the scan input       flop's output
net12495 (buffered read ready)         6, s_axi_arready among them
replaced by its AND with net12388
_35452_/A2 back on _04198_, no gate    1, read-data bit 8; the xor2 of ECO 1 goes back on
                                       its tie nets
=====================================  =====================================================

The project's synthesis mapped the two ANDs onto the spare kinds. The stage took the
mux2 of axi_0 (A0 tied low) for the write ready and its and2 for the read ready, both
within 10 um of the ready flops, and released spare_regs_0_xor2_1_0. The patched
netlist agreed with the synthesis of revision 3 at all 23,754 end points on a third
pattern set. The layout step connected the spares, rewired eight pins and tied two,
removed the wires of 12 nets and routed them again: global route 0.7 s, detailed route
2.1 s, no router violation and no antenna violation. The picture below shows the two
taken spares (red), the rewired cells (black), the free spares (blue outlines) and the
redrawn wires by layer. The long wire is the buffered core_rst_n, whose every wire was
drawn again, out to the core-side synchronizer.

.. image:: ../doc/eco2.png
   :width: 420
   :alt: ECO 2 at the west edge: two taken spares in red, rewired cells in black, redrawn wires by layer

The comparison covers the output ports and clock-gate enables as well as the register
inputs. The check of ``--verify`` and the stage's own final check share one function
(a later commit, after which both ECO stages wrote their patch files and reports byte
for byte again, and the failure below came out the same). Given the patch without its read-ready fix (``eco_patch.py --verify``), the
final check failed at seven end points, the port among them:

::

   check on 32768 new patterns: 23747 of 23754 end points of the patched synthesis agree with the patched layout netlist
     differs: u_axi.u_gate_response.u_cell/GATE
     differs: u_axi.u_gate_payload.u_cell/GATE
     differs: u_axi.write_ready$_DFF_PP0_/D
     differs: u_axi.request$_DFF_P_/D
     differs: u_axi.read_ready$_DFF_PP0_/D
     differs: u_axi.busy$_DFF_PP0_/D
     differs: s_axi_arready

Failed on the way
=================

* The first search took one fix at a time on the unfixed layout and found none for the
  write ready: the idle term and both clock-gate enables read both readies, so the
  write fix alone left random patterns with both readies high wrong. With ``--cover``
  each fix is judged on the layout with the fixes before it, a pattern that the fix
  does not reach may stay wrong for a later one, and no pattern that was right may turn
  wrong.
* The write ready's flop output also feeds the scan input of the next chain flop, an
  end point that the fix must not change. ``--keep-scan-pins`` leaves that pin on the
  flop.
* The first trial took core_rst_n on its port net, beside the input buffer. Input ports
  are now taken through their buffers (``--buffered-inputs``).
* The synthesis renamed request_write, and the stage stopped on an end point without a
  partner. ``--pair-by-output`` pairs it by its output net.
* The project's synthesis writes an output that equals an input through a buffer, which
  took a mux2 of the register cluster as a buffer for bit 8. The stage now reads such a
  buffer as a wire.
* The layout step first set dont_touch on the released xor2 before disconnecting it
  (ODB-0370), and connecting a pin to a dont_touch tie net needs the mark lifted too.
* With core_rst_n timed as an axi_clk input everywhere, removal at the core-side
  synchronizer failed by 0.95 ns at the stage's own report, because core_clk reaches it
  about 1 ns after the axi_clk registers (review finding R2, raised before the trial).
  Its reset pins now keep an asynchronous bound with no removal check.
* The first sign-off trial failed crossings (the core-side synchronizer's reset input
  needed its own reset entry) and sdc (no port budget for core_rst_n), and its power and
  ir runs stopped on the revision 2 bench, as the test patch was not yet in. The check of
  the views failed on the output arrivals of the three readies, because the path from
  core_rst_n counts from a reference pin that the model lacks, and on the synchronizer
  pins in the model's constraints; both were fixed in the check and the constraints.
* A release-bar trial refused ``--only``, so the function checks ran at the working bars.

Sign-off of the ECO configuration
=================================

The trials passed every check that they ran: size, placement, structure, grid, antenna,
macros, parasitics, electrical, crossings (second trial), corners, slack, equiv,
exceptions, clocks, constrained, sdc (second trial), frozen (11 items), routing, rtl,
lvs, lock, design, bench, coverage, power, gatesim (24 items, the ECO'd netlist among
them), mutants and ir. The deck's extra rules ran on the ECO'd GDS in a run of their own
(``signoff/td_rake_eco2_full_drc.toml`` with ``--only drc``, as ``make ECO=eco2
eco-drc-full`` runs it, two threads, 183 minutes beside the other runs): no marker. The
figures below come from run 32, which gave the same layout byte for byte.

==================================  ====================  ====================
Figure                              Run 29 (1.2)          Run 31 (ECO 2)
==================================  ====================  ====================
Setup slack func, slow / fast       +0.596 / +2.431 ns    +1.140 / +2.295 ns
Setup slack shift, slow / fast      +4.990 / +7.992 ns    +3.156 / +4.311 ns
Hold slack func, fast / slow        +0.077 / +0.298 ns    +0.077 / +0.267 ns
Hold slack shift, fast / slow       +0.077 / +0.298 ns    +0.077 / +0.298 ns
Static IR drop                      0.553% (6.639 mV)     0.553% (6.640 mV)
Signoff power (workload)            5.938 mW              5.938 mW
Full / partial / idle power         4.575 / 1.572 /       4.575 / 1.572 /
(make power-final)                  0.669 mW              0.670 mW
Idle / partial share                14.63% / 34.36%       14.64% / 34.36%
Mutants at the release bars         90% / 75%             86.7% / 80%
Line / branch coverage              99.7% / 98.7%         99.7% / 98.7%
Bench simulation time               28.2 s (loaded)       30.2 s (loaded)
DRC, LVS                            0 markers, passed     0 markers, passed
==================================  ====================  ====================

The worst func setup path at both corners is now the cut of s_axi_wready by
core_rst_n, an output path with the 4.0 ns input delay and the 7.1 ns output budget;
next at the slow corner comes the SRAM read path of release 1.1 (+1.199 ns), since bit
8 lost the XOR of ECO 1. The project's script gives the cut 0.976 ns at the slow corner,
with one derate for the whole path (section 20.5). The worst shift setup slack is now the cut of
s_axi_wready by core_rst_n, which the shift constraints bound by 10 ns from the pin
with the ready's 5 ns output budget. The hold figure of func at the slow corner is now
the AXI-side synchronizer's first stage, timed from core_rst_n.

The changed and new paths, with the sign-off parasitics, one corner a session and a
plain 5% derate (``make ECO=eco2 eco-paths``, points in ``scripts/eco2_paths.txt``),
are listed below; section 20.5 of the specification gives the full table. Release 1.2
is timed with the constraints of revision 3, and a dash marks a path that it lacks.

=============================  ======  ==============  ==============  ==============  ==============
Path                           Corner  Setup run 29    Setup run 31    Hold run 29     Hold run 31
=============================  ======  ==============  ==============  ==============  ==============
core_rst_n to s_axi_wready     slow    -               0.976           -               1.368
core_rst_n to s_axi_arready    fast    -               2.624           -               0.134
core_rst_n to busy, D          fast    -               8.955           -               0.317
write ready to s_axi_awready   slow    5.361           4.887           1.080           1.505
read ready to s_axi_arready    fast    6.598           6.501           0.197           0.269
acknowledge_rdata[8], D        slow    0.482           1.355           0.835           0.835
AXI-side synchronizer input    fast    9.821           9.817           0.066           0.068
=============================  ======  ==============  ==============  ==============  ==============


Tests of revision 3
===================

The tests of ``eco/07_tests.patch`` pass on the revision 3 RTL (twelve runs and the
reset sweep) and, through gatesim, on the ECO'd netlist. ``make ECO=eco2
eco-reset-sweep-netlist`` runs the sweep of 2,790 points on the ECO'd routed netlist
and passed. On revision 2 every run fails on the ID, and with the ID set back the
resets run and the sweep fail on the reset behaviour:

::

   BENCH FAIL AXI ready not low while core_rst_n is asserted (assertion) at 574563.198 ns
   BENCH FAIL core reset 0 in traffic: transfer accepted while core_rst_n is asserted
   BENCH FAIL write held through core reset 0 in traffic accepted at axi_clk edge -3 after the release, expected 4 to 4
   offer 0 edge 1 phase 0.001 ns: write handshake at an edge with core_rst_n low
   offer 1 edge 1 phase 4.000 ns: read handshake at an edge with core_rst_n low

The sweep of revision 3 also fails on the routed netlist of release 1.2, with 558
handshakes at an edge with core_rst_n low. At the release bars the mutation check
caught 26 of 30 drawn mutants and 16 of 20 in control logic (86.7% and 80%, bars 85%
and 70%, run 32). The survivors are 9, 13, 17 and 30 and, in control logic, 92, 97, 98
and 100, none in the changed logic. With the gate bench (the working bars of the third
trial) 17, 97 and 98 are caught as well, as in release 1.1.
The others are those of release 1.1 (runs 15, 19 and 21). Survivor 30 is new to the
draw and changes nothing that a port shows: it sets the MRC's limit_found flag also for
a scanned finger that lies before the pointer, but that finger sets limit_blocked in the
same cycle, a blocked scan wants no close, and the next scan clears both flags and takes
its first finger whatever limit_found was. The limit it leaves differs only while no
close can use it. No test was written for it. Thirteen
mutants of the new logic were made by hand, one for each changed line. Eight are caught
(the cut dropped from either ready, from either handshake, from each ready port, and
the ID constant). Five survive every run, the sweep and the gate bench: the cut dropped
in the idle term, the payload select, the error load and the two clock-gate enables. A
registered ready differs from its cut copy only while core_rst_n is low, when the slave
is idle with no response waiting, and from the third edge after the fall both are 0, so
these mutants change nothing at the ports. The two enable mutants add up to two gated
clock pulses a reset, which only a probe on the AXI clock gates could see.

Own checks
==========

The project's checks ran on the ECO'd routed netlist with the revised testbench, model
and constraints.

===================================  ==============================================
Check                                Result
===================================  ==============================================
scan shift                           PASS, all eight chains in the order of release
                                     1.1
four-state                           BENCH PASS, idle run on the routed netlist
gating                               PASS, 99.64% (the 432 spare cells left out)
power-final                          PASS, idle 14.64%, partial 34.36% of 4.575 mW
check-views                          VIEWS PASS, worst difference 5.3 ps of 20 ps,
                                     the through delays of core_rst_n to the three
                                     readies among them
LEF pins against release 1.1         PASS, 192 pins equal; the antenna areas of
                                     s_axi_wready and s_axi_rdata[7] differ as in 1.2
reset sweep on the routed netlist    SWEEP PASS, 2,790 points
===================================  ==============================================

The through comparison of check-views was seen to fail once, on a copy of the views
whose slow Liberty had the rise arc of core_rst_n to s_axi_arready 0.1 ns late:

::

   FAIL: slow: late rise delay from core_rst_n to s_axi_arready: model 0.8488 ns, flat 0.7583 ns
   VIEWS FAIL

Not checked here: density, as for the earlier releases, because the block carries no
fill.
