.. ============================================================================
.. 46_tests.rst  MRC timing bench, grade bench and chip-rate stimulus
.. ============================================================================

##################################################
Run 46: tests of release 2.1
##################################################

Three test changes came with release 2.1: a bench for the cycle timing of the symbol
transfers (finding F4), a copy of the locked bench's reset checks for the 160 MHz grade,
and power stimulus at the nominal chip rate of each grade.

MRC timing
==========

Survivors 92 (MRC 0 re-reads the sum at every meeting pair) and 98 (MRC 0's busy stuck at
1) were left in run 39 without a test, on the argument that no rule of the specification
separates them from the design. For 92 that was wrong: section 11 of the specification
gives the latency of channel c as exactly 14 + 4c cycles when no other finger dumps on
the strobe and sym_ready is high. tb/tb_mrc_timing.sv (make mrc-timing, in CI) runs three
fingers at code delays 0, 3 and 6 chips, so that no two dump on one strobe and finger 2
is always the latest, with channels at L = 8, 16, 32 and 64, whose jobs nest, and checks
every symbol from strobe 192 to 447 cycle by cycle: the first transfer exactly 4 + 14 + 4n
cycles after the strobe, with n the earlier jobs of the latest finger, a second transfer
after it, none missing and none extra. Each mutant was made in a copy of the RTL, acting
in u_mrc[0] alone.

::

   RTL          channel 0: 32 symbols, latency 14 to 14 cycles ... channel 3: 4 symbols,
                latency 26 to 26 cycles; mrc timing: 28052 checks, 0 errors; MRC TIMING PASS
   mutant 92    channel 0, strobe 197: first transfer at latency 21, expected 14 ...
                32 errors; MRC TIMING FAIL
   mutant 98    MRC TIMING PASS

The bench takes 2.4 s. Mutant 98 changes no port cycle with sym_ready high. A copy of the
bench that held sym_ready low for 3,000 of every 4,000 cycles (not kept) showed that of
30,743 valid cycles only the two transfers of one channel 0 symbol move, one cycle
earlier, after the channel's FIFO had drained, with the same values and order. The
specification gives no cycle count from a close becoming allowed to its push (section
9.3), the latency rules apply only with sym_ready high, and a closed slot that waits in
the SRAM is not waiting in a FIFO (Interface Specification, section 5), so that cycle is
free. Requiring the design to be slow there would describe the wake-up of the unit
gate, not a requirement, so 98 keeps no test. The gate bench of the sign-off
configuration catches it by the gating rule of section 13.1 ("unit gate of MRC 0 enabled
in idle"), which the release bars do not count.

Reset widths at 80 MHz
======================

The locked bench's port checks hold its own reset stimulus to the widths of the
Integration Notes at 70 MHz: core_rst_n low for 57.1 ns and axi_rst_n for 28.6 ns. Its
resets run holds the resets for four and two axi_clk periods of the clock that it runs
at, so at 6.25 ns the bench fails its own check at the first core reset release:

::

   BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns

This fails the bench, coverage, mutation and gatesim checks of td_rake_160 (run 45),
which stand open in signoff/pending. make bench-grade writes a copy of the port checks
with the widths of the grade's axi_clk (four and two periods rounded down to 0.1 ns:
57.1 and 28.6 ns at 140 MHz, the locked values, and 50.0 and 25.0 ns at 160 MHz) and
runs the resets run at the grade's period on the RTL (9 s, in CI for the 160 MHz grade);
make bench-grade-netlist runs it on the routed netlist. Both pass on both grades. Given
the locked widths at 160 MHz (RESET_WIDTHS="57.1 28.6"), the copy fails as the locked
bench does.

::

   make GRADE=160 bench-grade                       resets: 251877 core_clk cycles, BENCH PASS
   make GRADE=160 RESET_WIDTHS="57.1 28.6" ...      BENCH FAIL bench held core_rst_n low
                                                    for 50.000 ns only at 502853.126 ns

Chip rate of the power stimulus
===============================

The power runs of make power-final (idle, partial, workload) take their stimulus from the
model, with chip strobes 114, 114 and 113 cycles apart, the nominal chip rate of 1.2288
Mcps at 140 MHz. At 160 MHz the same cycles would give 1.40 Mcps. model/gen_cases.py
--chip-gaps now sets the spacing, and the Makefile gives each grade its own:
130, 130, 130, 130 and 131 cycles at 160 MHz (130.2 on average). With the default the
generated cases equal the committed ones in tests/cases byte for byte. The three runs
pass the bench at 6.25 ns with the 160 MHz spacing.
