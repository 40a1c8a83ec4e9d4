.. ============================================================================
.. design_review.rst  Design review findings and their fixes
.. ============================================================================

#############################
td_rake Design Review
#############################

==============
1. Findings
==============

The plan of td_rake was reviewed against the requirements before any design work, by
working concrete cases through it. Findings R1 to R12 came from that review. C1 to C5
came from working the same kind of cases through the fixed plan while the detailed
design was written, and I1 and I2 from the implementation. Every finding below has a
fix in the td_rake Rake Demodulator Specification and the td_rake Interface
Specification, except where the table gives the reason for none.

A finding is serious when the case gives wrong output, a hang, lost data or a missed
target, and moderate when it corrects a budget without a functional effect. The
findings are listed below with the run that covers each.

+-----+----------------------------------------+----------+----------------------------------------+---------------+
| ID  | Failing case                           | Severity | Fix, or reason for none                | Covered by    |
+=====+========================================+==========+========================================+===============+
| R1  | At offset 7 the current sample1 was    | serious  | Odd offsets take the previous sample1  | otd_lengths   |
|     | taken as on-time, so the late sample   |          | as on-time, with code delay (o+1)>>1.  |               |
|     | would have been the sample0 of the     |          | Offsets run from 0 to 510, and a write |               |
|     | next chip, 114 cycles later. Half of   |          | of 511 is ignored.                     |               |
|     | all offsets gave wrong late sums, and  |          |                                        |               |
|     | offset 511 needed a 257th chip of      |          |                                        |               |
|     | history.                               |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R2  | A finger dumping its pilot and four    | serious  | The data jobs of a strobe come before  | workload,     |
|     | pairs on one strobe weighted channel 0 |          | its pilot job and read the estimates   | otd_lengths   |
|     | with the old estimates and channel 3   |          | at their slot start, so every pair     |               |
|     | with the new, so turning channel 1 off |          | uses the estimates in force before the |               |
|     | changed the output of channel 2.       |          | update of its strobe.                  |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R3  | With the latest finger dumping four    | serious  | The sum of a symbol starts when it     | latency (26   |
|     | channels on one strobe and the other   |          | becomes the pointer, so the stored     | cycles)       |
|     | pairs read after its write, the fourth |          | pairs are read before the latest dump, |               |
|     | channel took 12 + 22 = 34 cycles       |          | and the latest pair is added without a |               |
|     | against 28.                            |          | write. The fourth channel takes 26     |               |
|     |                                        |          | cycles.                                |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R4  | A finger assigned at a later offset    | serious  | Every pair carries its symbol start,   | reassign      |
|     | wrote its first pair into a slot       |          | and the close pointer follows the      |               |
|     | already summed, which was then added   |          | positions of the running fingers.      |               |
|     | 32 symbols late. A finger assigned at  |          | Pairs for a symbol already summed are  |               |
|     | an earlier offset left slots waiting   |          | dropped and counted. Offset changes    |               |
|     | for pairs it never dumped, and the     |          | wait for the end of the pilot period.  |               |
|     | channel stopped.                       |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R5  | With sym_ready low for 200 chips,      | serious  | A slot closes once every running       | backpressure  |
|     | completed slots stayed unread, a later |          | finger has passed it and is summed     |               |
|     | pair was dropped by the overwrite      |          | from what was written, so a dropped    |               |
|     | rule, and its slot then waited for it  |          | pair never holds it open. Closed slots |               |
|     | forever.                               |          | wait in the SRAM for room at the       |               |
|     |                                        |          | output (C5).                           |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R6  | scan_en was held at 0 in func and at 1 | serious  | Shift holds only test_mode at 1.       | sign-off      |
|     | in shift, so the scan_en tree to about |          | scan_en is free, with its 5 ns budget  | timing        |
|     | 9,000 scan selects and every clock     |          | and its own buffer tree, and capture   |               |
|     | gate was never timed, and the          |          | runs at the shift clock.               |               |
|     | constrained-input check of sign-off    |          |                                        |               |
|     | fails.                                 |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R7  | With a toggle handshake, a core reset  | serious  | A four-phase level handshake replaces  | resets, axi   |
|     | alone after three writes cleared the   |          | the toggles. A transfer accepted on or |               |
|     | core toggle, and the third write was   |          | after the edge at which the AXI side   |               |
|     | applied again. An AXI reset alone let  |          | sees the core reset is answered        |               |
|     | the core run a request from reset      |          | SLVERR (see V3), and the reset of each |               |
|     | values. A registered ready accepted a  |          | side is handled as in C3 and C4.       |               |
|     | write on the edge at which the core    |          |                                        |               |
|     | reset arrived.                         |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R8  | 7,000 scan flops at 63.5 um2 already   | serious  | The outline is computed from the cell  | run 04,       |
|     | take 444,500 um2, which left 4.4 um2   |          | areas of the synthesized netlist at    | placement     |
|     | for each other cell, so the planned    |          | 54%, a core of 2.051 mm2 at six        |               |
|     | core would have started near 63%       |          | fingers.                               |               |
|     | utilization.                           |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R9  | Eight fingers hold about 5,100         | moderate | The RTL holds 10,768 flops at six      | run 01, run   |
|     | accumulator and holding bits, and the  |          | fingers, about 1,000 in each finger,   | 03, synthesis |
|     | code unit, estimate store and MRC      |          | with chains of about 1,345 flops.      | report        |
|     | registers another 2,100, before        |          |                                        |               |
|     | control and AXI. The flop estimate was |          |                                        |               |
|     | below this.                            |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R10 | Samples come with rx_valid and no      | serious  | rx_valid enables the gate of the       | every bench   |
|     | warning, so no enable for the sample   |          | sample register directly, the one      | run, idle,    |
|     | register can be registered a cycle     |          | unregistered enable, with about 3.7 ns | placement     |
|     | ahead. Ungated, its 51 flops broke the |          | of budget.                             |               |
|     | budget of 40 and clocked more in idle  |          |                                        |               |
|     | than all accumulators at full load.    |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R11 | By the unit estimates (11,200 cells    | serious  | None to the rule, which the            | run 04        |
|     | outside the fingers and 2,600 per      |          | requirements set. Every budget that    |               |
|     | finger) the 30,000-cell rule picks six |          | depends on the finger count is derived |               |
|     | fingers once hold cells and placement  |          | again for the value chosen. Synthesis  |               |
|     | growth are added, while every budget   |          | chose six fingers, which still give    |               |
|     | assumed eight.                         |          | 55,202 placed cells (run 18), which    |               |
|     |                                        |          | became the planned size (td_rake Rake  |               |
|     |                                        |          | Demodulator Specification, 18.1).      |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| R12 | The slow-corner Liberty gives 0.85 ns  | moderate | About 500 delay cells are budgeted on  | sign-off      |
|     | of hold on A_ADDR and 1.08 ns on       |          | the SRAM inputs, and the bit-mask pins | timing        |
|     | A_DIN, against about 0.3 ns            |          | are tied.                              |               |
|     | clock-to-output from a register beside |          |                                        |               |
|     | the pins.                              |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| C1  | A one-step offset change that moves    | serious  | When the code delay changes, every set | reassign      |
|     | the code delay by one chip, applied at |          | of the finger restarts at its next     |               |
|     | the end of the pilot period, made the  |          | period start, and only complete        |               |
|     | finger process one chip twice or skip  |          | periods are dumped.                    |               |
|     | one, so every sum running across the   |          |                                        |               |
|     | change was wrong.                      |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| C2  | The close of a symbol could read the   | serious  | Fingers raise a pending flag with each | collide       |
|     | SRAM and finish while pairs of other   |          | dump and the combiner reports pairs in |               |
|     | fingers for the same symbol were still |          | flight. A close waits until none is    |               |
|     | on their way through the combiner.     |          | pending, and pairs for its symbol that |               |
|     |                                        |          | leave the combiner meanwhile are added |               |
|     |                                        |          | directly.                              |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| C3  | A core reset alone lost an AXI         | serious  | The outstanding flags and response     | resets        |
|     | transfer that was already accepted, so |          | registers on the AXI side are reset    |               |
|     | its response never came and the        |          | only by axi_rst_n, and a transfer      |               |
|     | interconnect hung.                     |          | interrupted by the core reset ends in  |               |
|     |                                        |          | SLVERR.                                |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| C4  | An asynchronous assertion of axi_rst_n | serious  | From release 2.4 the flops that take a | resets, K5,   |
|     | in mid-access could deliver a partial  |          | transfer (busy, the write response and | K8            |
|     | or phantom write to a register of the  |          | the request) sample the readies cut by |               |
|     | running core.                          |          | the asynchronously asserted copy of    |               |
|     |                                        |          | axi_rst_n, and the ready outputs take  |               |
|     |                                        |          | the same cut through a delay line, so  |               |
|     |                                        |          | the slave takes no transfer at an edge |               |
|     |                                        |          | at which the port shows no ready; make |               |
|     |                                        |          | reset-fall-axi times that order in     |               |
|     |                                        |          | make signoff. The payload is loaded at |               |
|     |                                        |          | the edge at which the ready rises, a   |               |
|     |                                        |          | period before the take, so it holds no |               |
|     |                                        |          | value of a master's reset that the     |               |
|     |                                        |          | request does not see. The other        |               |
|     |                                        |          | handshake flops clear at an edge from  |               |
|     |                                        |          | a synchronized copy, and only the      |               |
|     |                                        |          | response data and the cut of the valid |               |
|     |                                        |          | and ready outputs take the reset at    |               |
|     |                                        |          | once. The core side stops taking       |               |
|     |                                        |          | requests through its own synchronizer  |               |
|     |                                        |          | and clears its acknowledge             |               |
|     |                                        |          | synchronously. Zero-delay simulation   |               |
|     |                                        |          | cannot show the race: make             |               |
|     |                                        |          | async-samplers finds the three flops   |               |
|     |                                        |          | that sample a net cleared between      |               |
|     |                                        |          | edges, and make axi-reset-fall places  |               |
|     |                                        |          | the port events inside the period with |               |
|     |                                        |          | two masters (findings K5 and K8).      |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| C5  | Removing the latest finger released    | serious  | A closed slot waits in the SRAM until  | reassign,     |
|     | many waiting slots at once, and the    |          | its FIFO has room, so no symbol is     | backpressure  |
|     | output queue overflowed and dropped    |          | dropped at the output. Zero-filled     |               |
|     | symbols even with sym_ready high.      |          | replacement symbols for long           |               |
|     |                                        |          | back-pressure were not adopted. Under  |               |
|     |                                        |          | long back-pressure the loss shows      |               |
|     |                                        |          | instead as dropped pairs, counted in   |               |
|     |                                        |          | PAIR_DROP.                             |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| I1  | The finger rewrite adds the long-code  | moderate | Data accumulators take 18 bits and     | saturation    |
|     | sign and the rounding bias into its    |          | pilot accumulators 17, which hold the  | (pilot sums   |
|     | sums. Walsh row 0 at L = 256 with lcs  |          | bounds of a full period with its bias. | at full       |
|     | = 1 and every on-time chip at -256     |          | The case needs pni = pnq = 0 on all    | scale)        |
|     | then sums to +65,536 plus a bias of    |          | 256 chips of the period, which the     |               |
|     | 15, beyond the 17-bit data accumulator |          | short PN codes never give, so no run   |               |
|     | of the plan.                           |          | reaches the data bound.                |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+
| I2  | Synthesis read the estimate write of   | serious  | The write selects one of four fixed    | run 02,       |
|     | the filter, a variable part-select on  |          | slices, and each component has its own | workload and  |
|     | the left of a flop assignment, as a    |          | gated register. No flop of the RTL is  | partial on    |
|     | write of its first 12-bit slice only.  |          | written through a part-select with a   | the front-end |
|     | The netlist would have lost three of   |          | run-time index.                        | reading       |
|     | the four estimate components, and the  |          |                                        |               |
|     | workload run failed on that reading.   |          |                                        |               |
+-----+----------------------------------------+----------+----------------------------------------+---------------+

==========================================
2. Review of the lean design
==========================================

The restructured design (run 03) and the choice of six fingers (run 04) were reviewed
again by working concrete cases through the specification and the interface
document alone. The findings are listed below with their state. Those still open are
also listed as misses in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - V1
     - Idle and partial power cannot meet 15% and 40% while the unit gates sit in their units: the ungated part of the clock tree then spans the die. Measured on the routed block (run 05): idle 26.3%, partial 43.9% of full load, with the ungated core_clk tree drawing 0.97 mW of the 1.45 mW idle power.
     - serious
     - Fixed. The root gates, their enable flops and the other root flops of core_clk are held next to the tree root (run 06): idle fell to 16.4% and partial to 35.7%. The tree builder still delayed the shallow gated branches on the ungated root, with 17 to 32 buffers there. The flow now rebuilds the root after the tree, puts each branch's missing delay right after its gate, and gives the root flops one shared line of delay cells: idle power is 14.5% of full load and partial 35.5% on the final layout (runs/16_closure_layout.rst, runs/18_final_layout.rst).
     - run 05, run 06, run 09, run 16, run 18
   * - V2
     - A one-step offset change of the latest finger that changes its code delay clears its run flags; while it waits under its guard the close pointer follows the other fingers, closes the symbols that finger has not delivered, and then every pair of that finger is dropped and the channel stalls for about 96 strobes.
     - serious
     - Fixed (commit 369470a). A guarded set of an enabled channel is shown to the MRC as running at its first undelivered symbol, so the close pointer waits for it, and only a set that was running is guarded. Five model tests fail on the old rule and pass on the new.
     - reassign, backpressure, model tests
   * - V3
     - awready, wready and arready are cleared asynchronously by core_rst_n. A reset that falls shortly before an axi_clk edge can leave the master sampling ready high while the slave does not accept, so the write gets no response.
     - serious
     - Fixed (commit b21c884). The AXI side sees core_rst_n through a synchronizer that also asserts on axi_clk edges, the readies are cleared only by axi_rst_n and gated by the synchronized core reset, and a transfer accepted while the core is in reset is answered SLVERR. The reset sweep moves the fall of core_rst_n in 0.1 ns steps over every axi_clk period of a write and a read, with the slave's outputs reaching the master 7.1 ns late. On the RTL before the fix 142 of its 2,145 points leave a transfer unanswered, 71 writes and 71 reads, each with the fall less than 7.1 ns before the accepting edge. None does after the fix.
     - resets, reset sweep
   * - V4
     - Six fingers give about 46,000 placed cells, 53% over the requirement's 30,000, and eight would give 55,000.
     - serious
     - Corrected in the specification. The 30,000 cells were an estimate made before the units were designed, and the planned size is now the measured one, 55,202 placed cells at six fingers (run 18), derived by class in the td_rake Rake Demodulator Specification, section 18.1. The classes that came from the flow rather than the function were taken into the flow: tie cells on the SRAM constant pins (632 to 84), the reset and scan_en trees, and the clock-root delay. Time-sharing one finger datapath across all fingers within a strobe interval would be the architecture step below that size. With a region for every unit the layout of release 1.1 holds 53,543 placed cells, 432 spare cells among them (run 24).
     - run 04, run 18, run 24
   * - V5
     - Between t4 and the end of the limit scan the previous close limit is still used, so a close can run on a stale limit if FIFO room appears in those cycles while a newly enabled finger starts at P; the outcome then depends on the cycle.
     - moderate
     - Fixed (commit 369470a). From t2 of each strobe until its limit scan ends no close is allowed.
     - model tests
   * - V6
     - A pair of the old configuration that leaves the combiner after a CH_CFG restart can be stored and summed under the new one.
     - moderate
     - Fixed (commit 25112bb). Every pair of the old configuration that the MRC judges from t3 of the restart strobe on is discarded without a count, whether or not the length changed, and one judged earlier is handled with the old length and pointer (td_rake Interface Specification, section 8.3). This matches the restart at an unchanged length, whose pair arriving in t3 was already discarded uncounted with the stored pairs, and the model now predicts such stimuli instead of refusing them. The collide run restarts channel 2 three times under back-pressure, with the pointer left behind by a first restart: from 8 to 32 chips and back as a pair arrives in t3, and at 8 chips as a pair arrives in t19. The previous MRC counted the second pair as an overwrite (PAIR_DROP 0x14 against 0x13) and summed the third as a symbol of its own. The previous model counted the first and refused the third. Two model tests fail on the previous model and pass on the new.
     - collide, model tests
   * - V7
     - The code port reads with the delay in use, which changes only at t1 of the strobe after a pending offset change, so the first chip under the new delay can be descrambled with the old code.
     - moderate
     - Not reproduced. The finger loads the delay it exports at the end of t3 of the strobe whose chip ends the pilot period, and the port reads from t15 on, so the read for the next strobe already uses the new delay. The saturation run moves two running fingers by whole periods so that the first chip under the new delay is accumulated; a copy of the model that uses the old delay's code there changes 9 transfers and 4 register reads, and the RTL matches the specification's model.
     - saturation
   * - V8
     - No skew budget is stated between core_clk and axi_clk, which are separate ports with separately built trees.
     - moderate
     - Fixed in the td_rake Integration Notes, section 5: the two clock pins must stay within 0.15 ns of each other, from the hold slack of the crossing paths. The constraints of both modes reserve the 0.15 ns as inter-clock uncertainty on the crossing paths, so sign-off timing holds every layout to it.
     - sign-off timing
   * - V9
     - A very short axi_rst_n pulse can clear the asynchronously reset port flops while the fully synchronized handshake reset misses it.
     - moderate
     - Fixed in the td_rake Interface Specification, section 9: each reset must stay low for at least two axi_clk periods.
     - none
   * - V10
     - The latency table puts the direct add and the close in one cycle; the close waits for the input register, so channel 3 takes 26 to 27 cycles.
     - minor
     - The bench measures 26 on every channel 3 symbol of the latency run.
     - latency
   * - V11
     - The reset-release bounds assume the synchronizer's first stage settles on the first edge.
     - minor
     - Fixed in the td_rake Interface Specification, section 9: every release bound gives one more edge for a first stage that settles late.
     - resets
   * - V12
     - Two CH_CFG or F_ENABLE writes between strobes have no stated outcome.
     - minor
     - Fixed in the td_rake Interface Specification, section 10: the last value written applies, with one restart if any CH_CFG write set ENABLE.
     - none
   * - V13
     - EST0 and EST1 reads can return a new real part with an old imaginary part, because the filter writes one component a cycle.
     - minor
     - Stated in the td_rake Interface Specification, section 7: a read in the one cycle between the two writes of an estimate is torn, and software reads again until two reads agree. Writing both parts in one cycle (12 more flops) was not adopted.
     - none
   * - V14
     - A finger that has been written F_ENABLE = 1 but is not yet running takes an F_OFFSET write whose bus cycle lands in t0 to t2 of a strobe. In t0 and t1 the port's re-read ends after the strobe, so the strobe uses the new chip number with the old code; in t2 the new offset is put in use at the next strobe without waiting for the end of the pilot period. Found with a separate unit simulation of the code unit and two fingers (174 errors in 384,000 random strobes, 0 with the fix).
     - moderate
     - Fixed (commit 4c668d6). The finger holds the delay it exports through t1 and t2 of a strobe in which it takes part, a finger that starts keeps the offset its strobe used, and the code port's gate opens in the cycle after the write, so a write in t0 is read again in t1. A write up to t0 is in use at that strobe and a later one is pending (td_rake Interface Specification, section 8.2). The offset_landing run fails at t0, t1 and t2 without the fix (runs/14_offset_landing.rst).
     - offset_landing

=====================================
3. Review of the unit regions
=====================================

The floorplan of release 1.1, in which every unit has a placement region of its own
(td_rake Rake Demodulator Specification, sections 14.2 to 14.4), was reviewed before the
layout work by working concrete cases through that section and the requirements
alone: region areas against cell areas, wire lengths from the code unit to the fingers
and from the fingers to the combiner, the clock root, the port stretch and the free
space for repair and spares. The region boxes, their areas and fills, the identical
finger boxes, the row width of the band, the pin count of the port stretch and the room
left outside the regions were recomputed without a fault. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - F1
     - The region table holds 1,009,808 um2 of cells, while the outline was computed from 836,482 um2. At 1,009,808 um2 the placed utilization is 62%, not the 54% of the outline, and the section did not say where the difference comes from.
     - moderate
     - Fixed in section 14.3: the region areas are those at global placement, of the scan-inserted netlist with shared tie cells and the buffers of timing-driven placement. The outline stays as frozen. The floorplan check holds the 54% on the synthesized netlist, as before.
     - run 23
   * - F2
     - No budget is given for the clock insertion delay, and the root region lies 1.2 mm from the core_clk pin and 1.8 mm from the farthest flop. With the sample input delay of 3.2 ns as its own minimum, the input hold check would fail above about 3.1 ns of insertion.
     - moderate
     - No change to the floorplan. Port budgets count from the mean clock arrival at the registers, so the insertion delay cancels from them, and this is now stated in section 14.3. The insertion delay and skew of core_clk are measured against release 1.0 in the run record.
     - run 23, sign-off timing
   * - F3
     - The section does not place the axi_clk tree. If axi_clk were buffered straight from its pin while core_clk passes the central root, the register paths between the two clocks would see about 1.8 ns of skew and fail hold.
     - moderate
     - No change. The axi_clk root stays beside the AXI slave (section 13.3), the tree builder balances both clocks, and the constraints reserve 0.15 ns between them on every crossing path. Section 14.3 now says so. Hold in sign-off timing covers the crossing paths.
     - sign-off timing
   * - F4
     - The legalizer keeps ungrouped cells out of every region and pulls group members back into theirs. The port buffers at the south edge therefore cannot sit in free space, since the code unit and output queue regions reach the core edge, and a cell that repair moves out of its region does not leave its group by itself.
     - moderate
     - Fixed in the flow and in section 14.3. Ahead of each legalization the flow moves every unnamed cell into the group of the region that holds it and out of any other, so the port buffers join the code unit and the output queue and a moved cell stays where repair put it. A first layout without this step moved one cell 1.65 mm and lost 1.9 ns of setup at placement.
     - run 23
   * - F5
     - The assignment of logic between two units reads as two rules with opposite outcomes, the narrower cut and "logic that feeds one unit belongs to it", and the section does not say which wins. For the code-history read the difference is 768 history bits to each finger against three code bits.
     - moderate
     - Fixed in section 14.3: three rules in a stated order, with the job-word multiplexer, the write-enable decode and the code-history read as examples. The history read mixes code and finger flops and feeds the code unit, so it stays there.
     - run 23
   * - F6
     - The distance table gave the port stretch to the farthest finger as 1,280 um, measured from the symbol pins, and only nearest edges elsewhere. From the rx pins finger 5 is up to 1,860 um away, and longer paths were missing (MRC 2 to the output queue, 2,330 um, u_regs to finger 5, 2,470 um).
     - moderate
     - Fixed in section 14.3: the table gives nearest and farthest distances for each path. Every such path is register to register and takes at most about 1.3 ns at 0.5 ns per mm.
     - sign-off timing
   * - F7
     - The free edge lengths were 843 and 768 um against their own formulas (858.56 and 775.48 um). Some neighbouring regions abut or stand 9.6 um apart against the 10 um channel rule, and snapping leaves finger fills at 0.701.
     - minor
     - Fixed in section 14.2 and 14.3: the lengths follow the formulas, and the text states the 9.6 to 10.1 um channels after snapping and the strips that two units share.
     - none
   * - F8
     - The reason given for the spare flop being free of dont_touch did not apply, because its clock is tied and the tree builder never reaches it. Section 14.5 listed Metal1 among the grid layers.
     - minor
     - Fixed in sections 14.4 and 14.5.
     - none

=====================================
4. Review of ECO 1
=====================================

ECO 1, revision 2 of the register port made in metal on the release 1.1 layout, was
reviewed before its tests and its sign-off by working concrete cases through the
requirements and these sections alone: the td_rake Interface Specification, sections 6
to 11, the td_rake Rake Demodulator Specification, sections 14.4 and 19, and the td_rake
Integration Notes, sections 8 and 11. Every edge of the map (0x018 and 0x01C, 0x02C and
0x030, 0x04C and 0x050, each finger's +0x10 and +0x14, fingers 5 to 7, 0x62C and 0x630),
the count of 57 mapped words, a partial WSTRB to an unmapped address, an unmapped access
between mapped ones and after each reset, and the spare counts by kind and by cluster
were worked through without a fault. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - E1
     - The write rules had no order. A write with WSTRB = 4'h1 to PHASE_ERR was both ignored with SLVERR and a write that clears the counter, and a WSTRB = 4'h3 write to ID was both read-only (OKAY) and partial (SLVERR). "Any write clears them" in section 11 could be read as a write to any address.
     - moderate
     - Fixed in the interface specification, sections 6 and 11: three rules in order (partial strobe, unmapped, then read-only, counter and F_OFFSET), and only an accepted write clears a counter or a guard or restarts a channel. The RTL already behaved so.
     - bench, axi run (partial strobes to writable, read-only and unmapped words); make counter-strobe (every partial strobe to each counter, run 39)
   * - E2
     - The revision table gave OKAY for a revision 1 write to an unmapped address, which contradicts the strobe rule for a partial WSTRB there.
     - moderate
     - Fixed in section 6.1: the table is for WSTRB = 4'hF, and a partial strobe answers SLVERR in both revisions. The ID column gives full words.
     - bench, axi run
   * - E3
     - The [frozen] table held neither the supply straps and pins on TopMetal1, nor TopMetal2, which is the modem's, nor the scan chains that the hand-off netlist carries.
     - moderate
     - Fixed: the table keeps the wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2 as well. The scan chains are held by the scan shift check on the ECO'd netlist, which shifts through the chain order of release 1.1. The reasons are in section 19.5.
     - run 28, frozen and scan shift
   * - E4
     - With ARVALID high and core_rst_n falling 1 ns before an axi_clk edge, ARREADY can still rise at that edge or the next (section 9), so a transfer is accepted while the core is in reset, against the requirement that no port accepts a transfer while the logic behind it is in reset.
     - moderate
     - Open in releases 1.0 to 1.2, closed in revision 3 (release 1.3, ECO 2): each ready is cut by the raw core_rst_n, whose timing against axi_clk the modem now provides, so no handshake completes at an edge at which it is low (section 9). Review of ECO 2 in section 5.
     - reset sweep (phase grid), bench resets run, run 31
   * - E5
     - The test-mode table had no row for the assertion of core_rst_n, so the functional row, which lets a ready rise up to three edges later, seemed to apply.
     - minor
     - Fixed in section 9: in test mode no ready rises at an edge at which core_rst_n is low. The release row keeps its bound, which the bench checks.
     - bench, resets run
   * - E6
     - The ECO's patterns held test_mode at 0, so a cut could take the flop ahead of the synchronizer's bypass, and a test-mode access after a core reset would then be answered differently from the RTL.
     - minor
     - Fixed in the ECO stage: only scan_en is held, as in the equivalence check, so every pattern set has test_mode at random. The cut now takes the core-alive net after the bypass. A first patch made with test_mode held took the flop.
     - run 28, equivalence
   * - E7
     - Section 19.4 gave no figures, called the crossing budget 14.28 ns where the acknowledge launched on core_clk has one core period, and said nothing of hold on the new decode path.
     - minor
     - Fixed: section 19.4 states the 7.14 ns of the crossing and tabulates setup and hold at both corners before and after.
     - run 28
   * - E8
     - The spare table of section 19.3 summed to 72, not the 78 of its total, because buf_2 and or2_1 were left out.
     - minor
     - Fixed: the rows of both kinds are in the table.
     - none
   * - E9
     - The reach of the spares could not be checked ("about 450 um", "the four nearest clusters"). The integration notes said a fix uses the spares of its own region, and that every unit region has a cluster, where section 14.4 leaves out the root region.
     - minor
     - Fixed: the ECO stage lists each cluster in reach with its position and its distance from the nearest changed end point, and section 19.3 gives that table. Integration notes section 8 now names the neighbouring regions and the root region.
     - run 28
   * - E10
     - Integration notes section 11.3 pointed a later fix at a21oi spares of finger 0 that this ECO had taken.
     - minor
     - Fixed: section 11.3 lists the free spares of each cluster in reach as the ECO leaves them.
     - none
   * - E11
     - ID values of 24 bits in the revision table, "every mapped register" unchanged where ID changes, and no mention in section 6 of SLVERR while the core is in reset.
     - minor
     - Fixed in sections 6, 6.1 and integration notes 11.1.
     - none

=====================================
5. Review of ECO 2
=====================================

ECO 2, revision 3 made in metal on the release 1.2 layout, was reviewed before its tests
and its sign-off by working concrete cases through the requirements and these sections
alone: the td_rake Interface Specification, sections 2, 6, 6.1 and 9, the td_rake Rake
Demodulator Specification, sections 14.4, 19 and 20, and the td_rake Integration Notes,
sections 5 to 8, 11 and 12. A fall of core_rst_n at 0 to 4.0 ns after an edge with a
write or a read offered, the split of a write between AW and W, a pulse of the minimum
width, a transfer in flight with full and partial WSTRB, both resets together and in
either order, test mode and shift, the access after each release, the master's view
under the AXI4-Lite rules, the ready budget of 2.98 ns and the spare counts held. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - R1
     - With the window counted from the clock edge at the block boundary, core_rst_n may fall at 0 ns, about 0.9 ns before axi_clk reaches the slave's flops. The cut ready then reaches the handshake flops inside their hold window, the slave takes nothing where the master counted a transfer, and the master waits for a response forever.
     - high
     - Fixed in the specification: every budget, the 0 to 4.0 ns of core_rst_n among them, counts from the clock's mean arrival at the block's registers, as the constraints and the integration notes already had it (R3). STA checks hold from that point at both corners.
     - run 31, slack (hold)
   * - R2
     - The core-side synchronizer runs on core_clk, whose tree arrives about 1 ns after the axi_clk registers. Timed as a clocked input, the release of core_rst_n fails removal there, and "settles at the first edge" does not hold for it. The first-strobe row counted edges that the synchronizer can take one earlier.
     - high
     - Fixed: the reset pins of that synchronizer keep an asynchronous bound (7.5 ns from the edge, 3.5 ns after the input delay) with no removal check, with a written reason. Section 9 now says which side takes core_rst_n as timed and which as asynchronous, and the first-strobe row allows the second or third edge either way. The first trial of the stage showed the removal miss, -0.95 ns.
     - run 31, slack and exceptions
   * - R3
     - The interface specification counted budgets from the clock edge at the block boundary, the integration notes from the mean arrival at the registers, about 0.9 ns apart.
     - moderate
     - Fixed in section 2: one reference, the mean arrival at the registers, and in shift 5.0 ns on every port.
     - none
   * - R4
     - The exceptions for an asynchronous core_rst_n rest on the AXI master being reset, which no section required, and "together" had no tolerance. A master outside reset can see a ready that axi_rst_n clears between edges.
     - moderate
     - Fixed in section 9 and integration notes 6: axi_rst_n must reset the master too, and together means that axi_rst_n arrives no later than core_rst_n.
     - bench, resets run
   * - R5
     - The core registers, the symbol port among them, clear asynchronously on core_rst_n, so sym_valid and sym_data can change inside the deinterleaver's capture window, and no section said so.
     - moderate
     - Stated in section 9 and integration notes 6: the deinterleaver must be reset by the same core_rst_n or ignore that cycle. A change of the output registers' reset is a base-layer change and is not made.
     - none
   * - R6
     - The count of 87 changed end points did not add up from the parts given (84 + 2 + 3 + 1).
     - minor
     - Fixed in section 20.3: 81 register inputs of the slave, two clock-gate enables, three ports and bit 8, with the end points that each fix sets right (80, 6, 1).
     - run 31
   * - R7
     - Section 20.4 said that ECO 1 reached 270 to 490 um into the finger and MRC regions with its bit-8 gate; the XOR came from the register cluster, and the far spares were finger_0_0 and mrc_0_0 at 365 and 582 um.
     - minor
     - Fixed in section 20.4 from the tables of section 19.3.
     - none
   * - R8
     - The 5 ns shift budget of the ready pins that section 20.1 cites was in no port table.
     - minor
     - Fixed in section 2 of the interface specification.
     - none
   * - R9
     - A reset-controller register "on the clock source" of core_clk also launches between axi_clk edges, outside the window.
     - minor
     - Fixed: clocked by axi_clk, or by core_clk on the edges that coincide with rising edges of axi_clk.
     - none

=====================================
6. Review of release 2.0
=====================================

Release 2.0, the base-layer revision with revision 3 folded into the RTL, was reviewed
before its layout by working concrete cases through the requirements and these sections
alone: the td_rake Rake Demodulator Specification, sections 13.2, 14.3, 14.4, 19, 20 and
21, the td_rake Interface Specification, sections 2, 6.1 and 9, and the td_rake
Integration Notes, sections 6 to 8. ECO 1 and ECO 2 made again on the new spare
distribution, a fix that needs a register, the spare flops in scan, gating and the
four-state run, the symbol port at core_rst_n's fall at each phase with sym_ready high
and low, both resets in either order, core_rst_n in shift and the utilization were
worked through. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - S1
     - The register block runs on core_clk behind its unit gate, but the regs clusters' spare flops were all on axi_clk, and joining a tied spare flop to a core_clk leaf later adds a sink that a metal-only fix may not add. A register fix in the register block would still need the base layers.
     - high
     - Fixed in section 21.2: each regs cluster has a second spare flop on the output of the register block's unit clock gate, a gated sink that does not toggle in idle, besides its flop on axi_clk. The floorplan and scan check follows each flop's clock to its planned source.
     - floorplan check, gating (runs 37, 40)
   * - S2
     - "A port cluster within 90 um and a second within 130 um" holds only in a straight line. In wire length a point at the east corners of the regs region has them at 123 and 178 um.
     - moderate
     - Fixed in section 21.2: both measures are given.
     - none
   * - S3
     - ECO 1's 19-gate fix of the response flag needs two port clusters, and near the ends of the regions only one lies within 100 um.
     - moderate
     - Stated in section 21.3: the table gives the reach at this layout's end points, and make spare-reach fails a placement on which a fix of ECO 1 or ECO 2 finds too few spares within 100 um. The clusters keep the kinds of section 20.4.
     - spare-reach (CI, run 37)
   * - S4
     - Section 21.3 claimed the sizing table but had none.
     - moderate
     - Fixed: the table comes from the 2.0 layout by make spare-reach.
     - spare-reach (run 37)
   * - S5
     - The asynchronous clear of the symbol port lands inside the deinterleaver's capture window for any fall of core_rst_n later than about 2.2 ns, as a registered clear would at every fall, so the reason given for keeping it was wrong, and nothing times the clear.
     - moderate
     - Fixed in section 21.4: the reasoning compares both alternatives as they are. The clear was then timed on the layout: it takes 5.3 ns, so it lands in the window at every fall time, not only after 2.2 ns. make reset-clear holds the clean 0 at the second edge. The requirement on the modem stays.
     - reset-clear (run 41)
   * - S6
     - The 10 ns shift bound from core_rst_n to the reset pins now counts from the edge after the new 5.0 ns input delay, which halves the tree's time.
     - moderate
     - Fixed: the bound is 15 ns from the edge, 10 ns from the pin (section 21.5, shift constraints).
     - slack (shift, run 40)
   * - S7
     - Three port clusters of about 285 um2 bring the axi region's fill to about 0.80 before repair.
     - moderate
     - Checked on the layout: the floorplan check holds every cluster inside its region and the unit inside its region (1% outside at most).
     - floorplan check (run 37)
   * - S8
     - A register that a fix takes from the spare flops is not in a scan chain, and the floorplan check would fail on a taken spare flop.
     - minor
     - Stated in section 21.2 and integration notes 8. The floorplan check runs on the placed base layout only, never on an ECO'd one.
     - none
   * - S9
     - The idle-power estimate of 1 uW for six clock pins on axi_clk was low: 4 to 10 uW by the library.
     - minor
     - Fixed in section 21.2, and measured by the power check.
     - power (run 40)
   * - S10
     - The margin for cutting sym_valid with core_rst_n used 0.2 ns of uncertainty where the crossing has 0.35 ns: -0.11 ns, not 0.04 ns.
     - minor
     - Fixed in section 21.4.
     - none
   * - S11
     - Section 21 counted 192 pins where the port table has 190 signals, section 13.2 still gave 12 ungated axi_clk flops, and sections 14.3 and 18.1 count 10,768 flops in the RTL where the chains hold 11,075.
     - minor
     - Fixed: 190 signal pins and two supply pins; 13.2 gives 18. The flop counts were not reconciled in release 2.0, and are in release 2.1 (F3, section 7).
     - none

=====================================
7. Review of release 2.1
=====================================

Release 2.1 adds the 160 MHz grade td_rake_160 beside the 140 MHz block, from one RTL. Its
section of the td_rake Rake Demodulator Specification (section 22) was reviewed before the
layouts of the release by working concrete cases through the requirements and that
section, with sections 2, 11, 12, 13.3 and 21.4 of the specification, the functional
constraints and the grade's limits. The symbol outputs against the insertion delay, the
core_rst_n cut of the readies, the crossings, the SRAM read, the clock-gate enables across
the fingers, the bound into the core-side synchronizer, power and IR drop at 160 MHz, the
cell count and the symbol port at core reset were worked through. The findings G1 to G7
are listed below, after F1 to F4, the findings on release 2.0 that this release fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - F1
     - The worst func setup path of release 2.0 runs from core_rst_n into the core-side synchronizer in the root region, 1.2 mm from its pin, through ten slew buffers (1.58 ns), under a bound that was not derived.
     - moderate
     - Fixed: the bound is one core_clk period from the axi_clk edge in both grades (section 22.4), which the 2.0 path misses at 160 MHz by 0.58 ns; the flow repairs the wire to it. The synchronizer stays in the root region, because by its pin the same wire would lie on the release path to the north-east flops, and the reason is given with figures.
     - slack, path-classes (runs 42, 45)
   * - F2
     - core_clk insertion rose 0.17 ns and full-load power 3.2% against release 1.3 with no cause traced.
     - moderate
     - Traced (run 44): 0.13 ns from the first buffer, which the tree step left 1.03 mm from the pin, and larger leaf buffers for the power. The first buffer by its pin took 0.12 ns off the insertion but brought the 1 mm of wire from the pin into the block's idle power, 15.2% of full load at 140 MHz, so the tree step keeps it where the root rebuild puts it (run 45). The port registers stay on their units' branches, within 0.1 ns of the mean.
     - clock-trace (runs 44, 45)
   * - F3
     - The plan's 10,768 flops and the chains' 11,075 scan flops were not reconciled (S11).
     - minor
     - Fixed in section 18.2 from the netlist, by unit, with scripts/flop_counts.py.
     - none
   * - F4
     - Survivors 92 and 98 change the timing of MRC 0's transfers and had no test.
     - minor
     - 92 is caught by make mrc-timing, which checks the latency of section 11 cycle by cycle. 98 changes no port cycle with sym_ready high and only the cycle of a close that waited for room, which the specification leaves free; the gate bench catches it by the gating rule of section 13.1 (run 46).
     - mrc-timing (run 46)
   * - G1
     - The budget row of the bound into the synchronizer left out the mean axi_clk arrival (2.05 ns for 1.05 ns), so the table passed the unrepaired 2.0 wire.
     - moderate
     - Fixed in section 22.3.
     - slack (run 45)
   * - G2
     - Idle and partial load do not keep their shares at 160 MHz, since the work of a chip does not scale with the clock while the ungated root does: with half of full load tied to the chip rate, idle reaches 15.6%.
     - moderate
     - Fixed in section 22.6: the power runs give chip strobes at the nominal chip rate of the grade's clock (130.2 cycles at 160 MHz). Measured, idle is 15.7% of full load at 160 MHz, which misses the target and stands open (signoff/pending).
     - power-final (run 45)
   * - G3
     - The stated difference of at most 0.19 ns between the kit's Liberty and sign-off's does not hold, since the combiner reads -0.193 ns with the kit's and sign-off passes at +0.051 ns.
     - minor
     - Fixed in section 22.2: the difference is 0.19 ns on MRC 0's unit enable and at least 0.24 ns on the combiner's path.
     - none
   * - G4
     - The crossing budget assumed both trees arrive together, where core_clk comes about 1.2 ns after axi_clk.
     - minor
     - Fixed in section 22.3: both directions are budgeted with the offset, and the offset's hold need is stated.
     - slack (run 45)
   * - G5
     - The bank-gate enables were said to be registered beside their gates, which section 13.3 says only of the unit gates.
     - minor
     - Fixed in section 22.3, and the enable paths into the units' enable registers are classes of their own in the path-class table.
     - path-classes (run 45)
   * - G6
     - The argument for keeping the synchronizer in the root region ignored the recovery slack of +0.749 ns, against which the wire's delay is to be compared.
     - minor
     - Fixed in section 22.4 with the repaired wire's delay from run 45.
     - path-classes (run 45)
   * - G7
     - Section 12 budgeted the crossing at 140 MHz with 0.2 ns of uncertainty, where the constraints set 0.35 ns.
     - minor
     - Fixed: 7.142 - 0.35 = 6.79 ns.
     - none

=====================================
8. Review of release 2.2
=====================================

Release 2.2 closes the 160 MHz grade and lays out both grades again with two changes:
each clock pin drives one buffer beside it, and an MRC sleeps through strobes that cannot
change it. The review of release 2.1 gave findings H1 to H4. The MRC change (specification
sections 3.3, 3.4 and 13.1), the clock root (sections 13.3 and 22.5) and the new benches
then went to one reviewer who had no part in them, who gave J1 to J9. That review ran
while the release layouts were built from the same RTL. Its only change to the RTL was a
comment (J3), synthesis then wrote the same netlist byte for byte, and the layouts stand
(run 51).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - H1
     - The core_clk pin drove about 1.4 mm of trunk to the first tree buffer in the root region, so the modem's clock driver charged that wire and the block's idle figure left it out. With the first buffer by the pin, idle was 15.19% of full load at 140 MHz and 16.34% at 160 MHz (run 45).
     - serious
     - Fixed: core_clk and axi_clk each drive one buf_8 placed beside the pin (15.9 and 14.7 um at 140 MHz, 15.5 and 14.6 um at 160 MHz), and one level of buf_2 leaves serves the root region (section 13.3). Every power figure counts the tree from that buffer. The pin capacitance of each grade is given in the td_rake Integration Notes, section 5 (11.3 fF for core_clk at the slow corner).
     - pin-buffers, power-final (run 51)
   * - H2
     - The locked port checks held the reset stimulus to four and two axi_clk periods at 70 MHz, so the resets run failed the bench's own check at 80 MHz.
     - moderate
     - Fixed in tb/tb_port_checks.sv: both widths follow the measured axi_clk period. Three periods of core_rst_n and one of axi_rst_n each fail once at both grades. The grade copy of the bench is gone, and the resets run passes in sign-off at 160 MHz.
     - reset-width, bench (runs 52, 56)
   * - H3
     - Idle power had only been given as one figure, and the 160 MHz miss was attacked twice at the clock root's first buffer.
     - moderate
     - Run 50 gives idle by group for releases 1.1 and 2.1. The four MRC branches were the largest group that RTL could remove (102.6 uW at 160 MHz): an MRC now keeps its gate closed through strobes that cannot change it (section 13.1). Idle is 12.55% of full load at 140 MHz and 13.42% at 160 MHz, and the four MRC branches draw 23.7 and 26.0 uW.
     - power-groups, mrc-sleep (runs 50, 51, 53)
   * - H4
     - The DRC deck's extra rules were not checked on any GDS of release 2.1, since both runs hit the three-hour time-out.
     - moderate
     - The time-out is six hours (patience = 6). Both GDS of release 2.2 ran at the start of a session, two threads each, beside the sign-off runs of the same layouts, and passed with no marker in 181 and 183 minutes.
     - drc-full (run 54)
   * - J1
     - tb_mrc_sleep checked only the finger-start condition of the sleep rule, from the same nets as the RTL. Five one-line changes of the rule passed it and the port traces.
     - moderate
     - Fixed: at every slept strobe the bench now requires each MRC's state to equal what a taken strobe would give, from the register block's values and the chip number. All five changes fail it.
     - mrc-sleep (run 53)
   * - J2
     - No bench run made an MRC sleep across a restart, a length or shift change or an idle-limit step with a visible effect.
     - moderate
     - Fixed: the run sleep/reassign (model/gen_sleep_cases.py) does all of these with fingers off and on, in make mrc-sleep and make port-trace at both grades. No run reaches half the range of the close pointer, 16,384 chips; the longest holds about 2,200.
     - mrc-sleep, port-trace (run 53)
   * - J3
     - Section 13.1 and the RTL comment gave the idle limit's step at chip 8L - 1 (mod 8L), where L counts chips and the logic steps at chip L - 1 (mod L).
     - minor
     - Fixed in section 13.1 and the comment. The netlist did not change.
     - none
   * - J4
     - Run 51 was cited but not recorded, the idle figures of the MRC change were on the placed netlist, and signoff/pending still held the 160 MHz idle row.
     - moderate
     - Fixed: run 51 gives both layouts with idle, partial and full power on the routed netlist, and the pending row is gone.
     - power-final (run 51)
   * - J5
     - The integration notes still said that the core_clk pin carries 1 mm of trunk, and gave no pin capacitance.
     - moderate
     - Fixed in the td_rake Integration Notes, section 5, from the views of each grade.
     - check-views (run 51)
   * - J6
     - The new MRC inputs default to 1 so that the locked MRC unit bench compiles, so that bench never sees the unit sleep, and a lost connection at the top would silently stop sleep.
     - minor
     - Stated in section 17 of the specification. The sleep rule is checked at the top only, where make mrc-sleep would also show a unit that never sleeps (it counts taken idle strobes).
     - mrc-sleep (run 53)
   * - J7
     - The MRC gate enables take new inputs from u_regs and every finger, on the class that binds at 160 MHz.
     - minor
     - Measured: the class mrc_gate_enables has +0.640 ns at 140 MHz and +0.127 ns at 160 MHz at the slow corner on the kit's Liberty, against +0.804 and +0.396 ns in release 2.1. Its worst path at 160 MHz runs in 26 levels from MRC 1's close pointer to its unit enable, within the unit; which of those levels the sleep terms add was not traced. Sign-off's worst func setup path at 160 MHz is the bound of core_rst_n into the synchronizer, at +0.280 ns, and the MRC enables are not among its worst.
     - path-classes, slack (run 51)
   * - J8
     - Nothing checked that the pin buffer stays beside its pin after legalization.
     - minor
     - Fixed: make pin-buffers fails when a clock pin's net reaches more than one cell pin, a cell other than buf_8, or one over 25 um away. It failed on the routed DEF with the buffer moved to the root region (973.5 um).
     - pin-buffers (run 53)
   * - J9
     - tb_mrc_sleep.sv opened with a summary of its checks, two paragraphs of the specification were not wrapped, the bench hard-codes six fingers, and make port-trace is not in CI.
     - minor
     - The summary and the wrapping are fixed. The six fingers and the place of port-trace outside CI and make signoff are listed in the README.
     - none

=====================================
9. Faults of release 2.2
=====================================

Six faults of release 2.2 against the td_rake Interface Specification and the
specification came to light after its release, K1 to K6 below. Four show at the ports in
simulation, one is a race between two clears of the AXI reset, and one is a clear that
timing did not check. Release 2.3 mends them in one change of RTL, checks and flow, and
lays both grades out again. Each has a test that fails on release 2.2 and passes on
release 2.3 (run 57). K7 was found by the sign-off of release 2.3 (runs 58 and 59).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - K1
     - A CH_CFG write with ENABLE = 0 reloaded the MRC's length and shift at the strobe. A stop that wrote a new LENGTH then addressed the slots stored at the old one, so a stored symbol came out twice and later ones came late or never, and a stop by writing 0 closed the stored symbols with SHIFT 0.
     - serious
     - Fixed: the MRC copies the length and shift only from a written value with ENABLE set, so the stored symbols close with those under which they were stored, and the next restart applies the written values (Interface Specification, section 8.3, and section 9.3). The model does the same.
     - mrc-config (run 57)
   * - K2
     - A close that finished in t1 of a strobe that took a new SHIFT rounded u with the old shift and v with the new one.
     - serious
     - Fixed: the shift is taken once, when the close finishes.
     - mrc-config (run 57)
   * - K3
     - A pilot update whose first component issued in t5, the cycle after estimate_clear, read the store before the clear landed and wrote over the cleared estimates.
     - moderate
     - Fixed: the registered clear of the finger also drops such an update (section 7).
     - filter-timing (run 57)
   * - K4
     - A pilot job whose four product cycles spanned the reload of alpha at the end of t3 updated its components with two ALPHA values.
     - moderate
     - Fixed: a job takes ALPHA once, at its first component. Interface Specification, section 8.1, names the cycle from which a job's slot takes the new value.
     - filter-timing (run 57)
   * - K5
     - The AXI readies were cleared asynchronously, while the request flop and the payload registers that sample them have no reset. A fall of axi_rst_n just before an accept edge could raise the request with the previous payload and write it again, and contradicted row C4.
     - serious
     - Fixed: in functional mode the handshake flops clear on an axi_clk edge from the synchronized reset, and only the response data and the cut of the valid and ready outputs take it at once. Test mode keeps the clear at once (section 2, Interface Specification, section 9). The flops that take a transfer sample that cut from release 2.4 on (K8). The axi_rst_n crossing entry of the sign-off configuration gives the scheme.
     - async-samplers, axi-reset-race (run 57), resets
   * - K6
     - The clear of acknowledge and acknowledge_rdata by core_rst_n, through the core-side synchronizer, was not timed to the AXI registers that sample them, so the outcome of a transfer in flight at a core reset rested on an unchecked margin.
     - moderate
     - Fixed: make reset-clear-axi times it with setup at the first axi_clk edge after the fall and hold at the edge it falls from, in make signoff for both grades (td_rake Integration Notes, section 6).
     - reset-clear-axi (runs 57, 58)
   * - K7
     - At the release bars the mutation draw of release 2.3 catches 25 of 30 mutants, one short of 26, in both grades. Survivor 25 (flag_finger of MRC 2 not reset) reaches no output, because flag_finger enters the flags only while flag_set is high, but sign-off's analysis of it runs out of its CPU limit on this RTL.
     - serious
     - Open, in signoff/pending as a 'tool:' row: releases 2.3 and 2.4 are not signed off. Neither the project's equivalence check (inconclusive) nor a port trace (blind to such mutants) stands in for the missing proof. In release 2.4 the survivor is numbered 26, and a new survivor, 12 (the readies' delay line stuck), which the locked bench cannot reach and the fall bench catches only at the working bars, leaves the draw at 24 of 30 (run 62).
     - mutants (runs 58, 59, 62)

=====================================
10. Faults of release 2.3
=====================================

One fault of release 2.3 against the td_rake Interface Specification came to light after
its release, K8 below. Release 2.4 mends it in one change of RTL, constraints, flow and
checks, and lays out both grades again. Its test fails on release 2.3 and passes on
release 2.4 (run 61).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - ID
     - Failing case
     - Severity
     - Fix, or state
     - Covered by
   * - K8
     - After a fall of axi_rst_n the handshake flops ran on for two or three axi_clk edges while the port already showed its readies at 0, so the slave took, and the core applied, a write that no handshake accepted. The request and its payload, which have no reset, were loaded at those edges and sampled the master's outputs while a master reset by the same axi_rst_n changed them, so a value that the master never offered could reach a register. Row C4 did not hold, and the row "axi_rst_n asserted" of the Interface Specification, section 9, had been worded to fit.
     - serious
     - Fixed: busy, bvalid and the request sample the readies cut by the asynchronously asserted reset, and the ready outputs take the same cut through a delay line of three cells, which the constraints order after the request's path. The payload is loaded at the edge at which the ready rises, a period before the take. make reset-fall-axi times the fall's lead, the readies' fall and their order in make signoff (Interface Specification, section 9; specification, section 24).
     - axi-reset-fall (run 61), reset-fall-axi (runs 61, 62), async-samplers

=========
11. Runs
=========

The runs named in the table are the testbench runs and flow runs listed below. Numbered
runs from run 05 on are recorded in ``runs/`` and listed in ``runs/runs.rst``.

+-------------------+------------------------------------------------------------------------------+
| Run               | Content                                                                      |
+===================+==============================================================================+
| workload          | All six fingers at distinct offsets, four channels at L = 8, STS, sym_ready  |
|                   | high. Prints FIGURE pair_cycles and gives the full-load activity.            |
+-------------------+------------------------------------------------------------------------------+
| latency           | Four channels at L = 8 with the latest finger dumping alone. Prints FIGURE   |
|                   | latency_cycles.                                                              |
+-------------------+------------------------------------------------------------------------------+
| partial           | Two fingers, channel 0 at L = 8. Gives the partial-load activity.            |
+-------------------+------------------------------------------------------------------------------+
| idle              | No finger enabled, strobes running. Expects no output and gives the idle     |
|                   | activity.                                                                    |
+-------------------+------------------------------------------------------------------------------+
| otd_lengths       | OTD at L = 8, 32, 128 and 256, offsets 0, 1, 7, 509 and 510, a write of 511, |
|                   | status reads.                                                                |
+-------------------+------------------------------------------------------------------------------+
| reassign          | Fingers added, removed and moved mid-traffic, one-step offset changes,       |
|                   | removal of the latest finger with symbols waiting, and a finger enabled      |
|                   | again later than the latest, whose new pairs replace its waiting ones.       |
+-------------------+------------------------------------------------------------------------------+
| backpressure      | sym_ready low for 300 chips, then an offset spread beyond the deskew window, |
|                   | with PAIR_DROP read back.                                                    |
+-------------------+------------------------------------------------------------------------------+
| saturation        | Extreme samples that saturate every narrowing, in OTD and STS, then two      |
|                   | running fingers moved by whole periods of their sets.                        |
+-------------------+------------------------------------------------------------------------------+
| collide           | Fingers at offsets 3 and 4, and four fingers at one offset, so that many     |
|                   | jobs meet on one strobe, then a restart of channel 0 from 8 to 32 chips      |
|                   | with every finger running, a restart of channel 2 as its last pair leaves    |
|                   | the combiner, and three restarts of channel 2 under back-pressure as pairs   |
|                   | of the old configuration reach the MRC, two of them changing the length.     |
+-------------------+------------------------------------------------------------------------------+
| offset_landing    | F_OFFSET writes that reach their register in each cycle from t-3 to t+3 of   |
|                   | the strobe that switches a finger on, on a cleared history, with F_STATUS,   |
|                   | F_EARLY, F_LATE and the estimates read back.                                 |
+-------------------+------------------------------------------------------------------------------+
| resets            | Each reset alone in mid-traffic, accesses in the first cycle after each      |
|                   | release, SLVERR on interrupted transfers, pilot sums of exactly -2048 after  |
|                   | a core reset, a core reset while an MRC reads stored pairs followed by idle  |
|                   | strobes that must give no transfer, and the same resets in test mode.        |
+-------------------+------------------------------------------------------------------------------+
| axi               | Reads and writes offered together, same-address order, unmapped addresses,   |
|                   | partial WSTRB, register reset values.                                        |
+-------------------+------------------------------------------------------------------------------+
| synthesis report  | Cell, flop and area counts per unit from synthesis.                          |
+-------------------+------------------------------------------------------------------------------+
| placement         | The placed design and the floorplan check of utilization, pins, macros and   |
|                   | chains.                                                                      |
+-------------------+------------------------------------------------------------------------------+
| sign-off timing   | Setup and hold in func and shift at the slow and fast corners, and the       |
|                   | crossing check.                                                              |
+-------------------+------------------------------------------------------------------------------+
| run 01            | First synthesis and placement of the whole RTL at eight fingers, which led   |
|                   | to the lean units.                                                           |
+-------------------+------------------------------------------------------------------------------+
| run 02            | Reference simulation of the RTL as the synthesis front end reads it, unit by |
|                   | unit, which found the filter estimate write.                                 |
+-------------------+------------------------------------------------------------------------------+
| run 03            | Synthesis of each unit before and after the lean restructuring, at eight     |
|                   | fingers.                                                                     |
+-------------------+------------------------------------------------------------------------------+
| run 04            | Synthesis at six, seven and eight fingers, which chose FINGERS = 6.          |
+-------------------+------------------------------------------------------------------------------+
