.. ============================================================================
.. 52_reset_width.rst  Reset widths of the port checks at each grade
.. ============================================================================

##################################################
Run 52: reset widths of the port checks
##################################################

The testbench checks its own reset stimulus, so that a failure of the resets run is
the block's. Up to release 2.1 that check held core_rst_n low for at least 57.1 ns and
axi_rst_n for 28.6 ns, four and two axi_clk periods at 70 MHz, while the requirement is
four and two periods of the grade's axi_clk (td_rake Integration Notes, section 6). The
resets run at 80 MHz holds them for 50.0 and 25.0 ns and failed that check of the bench
itself (run 46), and release 2.1 ran the run with a build-time copy of the port checks
instead.

Fix
===

tb/tb_port_checks.sv now takes the axi_clk period as the shortest time between two of
its rising edges, because the bench cuts a single edge in test mode and a cut edge only
lengthens one period, and requires four and two such periods less 1 ps. A release
before two edges have given the period fails. Nothing else in the file changed (commit
3b57ec6, the first of release 2.2 in tb/). The copy and its targets (make bench-grade,
bench-grade-netlist) were removed.

Runs
====

The resets run of the block's testbench passes on the RTL at both periods (251,877
core_clk cycles each). make reset-width runs the port checks alone on quiet outputs
(tb/tb_reset_width.sv), with both resets released 1 ns after an axi_clk edge, in three
runs at the grade's period. The run with core_rst_n held for three periods is the
failing run that the check must give:

::

   make reset-width                (140 MHz grade, axi_clk 14.284 ns)
   BENCH FAIL bench held core_rst_n low for 42.852 ns only at 347.387 ns
   BENCH FAIL bench held axi_rst_n low for 14.284 ns only at 518.795 ns
   reset widths: core_rst_n 4, axi_rst_n 2 axi_clk periods of 14.284 ns, 0 errors
   RESET WIDTH PASS

   make GRADE=160 reset-width      (160 MHz grade, axi_clk 12.500 ns)
   BENCH FAIL bench held core_rst_n low for 37.500 ns only at 304.125 ns
   BENCH FAIL bench held axi_rst_n low for 12.500 ns only at 454.125 ns
   reset widths: core_rst_n 4, axi_rst_n 2 axi_clk periods of 12.500 ns, 0 errors
   RESET WIDTH PASS

The target passes only if four and two periods give no error and each short run gives
exactly one width failure. With the port checks of release 2.1 in its place it fails at
160 MHz, because four and two periods are then too short:

::

   BENCH FAIL bench held core_rst_n low for 50.000 ns only at 316.625 ns
   BENCH FAIL bench held axi_rst_n low for 25.000 ns only at 466.625 ns
   RESET WIDTH FAIL: four and two periods were not accepted

The sign-off runs of td_rake_160 then judge the resets run as the other runs (runs 51 and 56),
and the rows of its bench, coverage, mutation and gate-level checks left
signoff/pending.
