.. ============================================================================
.. 39_tests.rst  New tests for release 2.0: survivors, partial strobes, power-on
.. ============================================================================

###################################################################
Run 39: tests of the mutation survivors, counter strobes, power-on
###################################################################

The testbench files that the lock holds stay as they are, so the new tests are new files
and new cases. The design check allows at most twelve bench runs, and the bench already
has twelve, so the two new scenarios continue existing runs: tests/cases/continued
holds the collide and offset_landing runs of tests/cases with a further segment after
them, and design.json points those two runs there. The locked stimulus and expected
output of each run are an exact prefix of its continued files, which a model test
checks, and every other case is written by model/gen_cases.py byte for byte as before.
The bench's simulated cycles rise from 842,210 to 876,104 (4%).

Mutation survivors
==================

The mutation check at the release bars left eight survivors on the draw of the folded
RTL (30 mutants of all kinds and 20 of control logic; the draw is that of run 32). The
check was run with ``signoff run signoff/td_rake.toml --only mutants`` at four threads,
whose notes give the figures of the design's own bench, which bind at a release.

=========  ===============================  ===============================
Draw       Before                           With the continued runs
=========  ===============================  ===============================
All        86.7%, survivors 9, 13, 17, 30   90.0%, survivors 9, 17, 30
Control    80%, survivors 92, 97, 98, 100   85%, survivors 92, 97, 98
=========  ===============================  ===============================

* 13 (the arrival-finger compare of MRC 3's re-read stuck at 0) is caught by the
  continued collide run: a pair of finger 5 arrives while a replaced sum is read back
  from the SRAM (channel 3, index 234, expected e5f5, read dde9). The earlier argument
  that no input reaches this path had missed that case.
* 100 (MRC 1's limit_valid inverted after a partial scan) is caught by the continued
  offset_landing run: a restart held back by reads in flight, 68 cycles after the last
  close, lets the mutant close on a half-scanned limit (MRC_STATUS of channel 1 reads
  0x11, expected 4). This kill rests on the exact cycle timing of the MRC: only restart
  gaps of 68 or 69 cycles catch it, and an MRC timing change could turn it into a pass.

The others were compared with the unmutated design at every port, cycle by cycle, in all
twelve runs, with a port recorder on the mutated design that the check writes.

* 9 (the clock of output-queue 2's entry 1 inverted): the entry loads on the falling
  edge, from MRC 2's word register, which changes only on rising edges, and the MRC
  pushes only with two entries free, so the slot written is never the one read in that
  cycle. No port changes. Only scan shift sees the other edge.
* 17 (finger 2's read_hit_pre stuck at 1): the finger's unit clock runs whenever the
  register address's low word bits are 4 or less. Outside strobes and register accesses
  every register holds or recomputes its own value, and a disabled finger's extra steps
  write no entry, job, flag or position. No port changes; it changes a clock-gate
  enable only.
* 30 (MRC 2's limit_found stuck at 1 after a blocked limit): a finger found before the
  pointer also sets limit_blocked in the same cycle, a blocked limit allows no close, and
  the next scan clears both. No port changes.
* 97 (MRC 0's unit_enable not reset): the unit clock ticks once more, at the first edge
  after the core reset, while every MRC input still holds its reset value, and the MRC
  reaches the state that it reaches one edge later otherwise. No port changes.
* 92 (MRC 0 re-reads the sum at every meeting pair) and 98 (MRC 0's busy stuck at 1)
  change when transfers come out, not what comes out. 92 raises channel 0's latency on
  the marked symbols from 14 to 24 cycles, inside the 28-cycle limit. 98 lets a close that
  waited for room finish up to two cycles earlier, which shows only as one extra channel
  0 transfer just before a restart in the resets run, in the cycles that the
  specification leaves free. Neither has a test, since no rule of the specification
  separates them from the design. They stay listed.

Line and branch coverage of the design's own bench: 99.7% and 98.9%.

Partial strobes to the counters
===============================

make counter-strobe (tb/tb_counter_strobe.sv, on the RTL) lets PHASE_ERR reach 105 and
each channel's PAIR_DROP reach 4, writes every WSTRB from 4'h0 to 4'hE to each of the
five counter addresses, and checks SLVERR and an unchanged counter after each, then
clears each counter with a full strobe. It passes with 449 checks. On a copy of the RTL
without the strobe rule it fails with 150 errors (OKAY answers and cleared counters).
This covers review finding E1's missing case.

Power-on with the clocks stopped
================================

make power-on (tb/tb_power_on.sv) starts the block from X with both clocks stopped low,
drops axi_rst_n and then core_rst_n before the clocks run, starts the clocks, and
releases the resets in each order (axi_first, core_first, together). It checks that
every ready and valid is 0 during the reset, that no output is unknown after the last
release, that the first read is accepted at the fourth axi_clk edge after the release,
that sym_valid stays 0, and that the ID register then reads 0x7D4A0306. It passes in all
three orders on the RTL, and make power-on-netlist passes on the routed netlist of run
37. It fails on each of four faulty copies: sym_valid with a synchronous reset (stopped
clock and unknown checks), one-stage synchronizers (read accepted at edge 3), a read
ready not cut during reset (handshakes during reset, axi_first), and revision byte
0x02 (wrong ID), and on the routed netlist with the sym_valid flop's reset tied off. The
check of unknown data outputs starts at the last release, not between the two releases.

CI runs counter-strobe and power-on (about 2 s each), and make signoff runs
power-on-netlist on the routed netlist.
