# ============================================================================
# td_rake_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The speed grade sets core_clk's period (CORE_PERIOD_NS: 7.142 at 140 MHz, 6.25 at
# 160 MHz), and axi_clk is divided by two from the same source.
set core_period $::env(CORE_PERIOD_NS)
set axi_period  [expr {2.0 * $core_period}]

create_clock -name core_clk -period $core_period -waveform [list 0.0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0.0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Crossing paths also carry the 0.15 ns allowed between the two clock pins (td_rake
# Integration Notes, section 5).
set_clock_uncertainty -setup 0.35 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  0.20 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional mode keeps the reset synchronizers in the path and the scan muxes on their data inputs.
set_case_analysis 0 [get_ports test_mode]
# Every clock gate follows its own enable and every scan flop loads D.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [get_ports -filter "direction == output" sym_*]
set_load 0.020 [get_ports -filter "direction == output" s_axi_*]
set_load 0.010 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# core_clk: samples from the RX front end
# ----------------------------------------------------------------------------

set_input_delay {*}$core_reference -max 3.2 [get_ports rx_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports rx_*]

# ----------------------------------------------------------------------------
# core_clk: soft symbols to the deinterleaver
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 2.9 [get_ports sym_ready]
set_input_delay  {*}$core_reference -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_reference -max 2.9 [get_ports -filter "direction == output" sym_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports -filter "direction == output" sym_*]

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set_input_delay  {*}$axi_reference -max 7.1 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$axi_reference -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_reference -max 7.1 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_reference -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# ----------------------------------------------------------------------------
# axi_clk: core reset
# ----------------------------------------------------------------------------

# core_rst_n comes from a register of the modem's reset controller on the common clock
# source and changes only in the first 4 ns after a rising edge of axi_clk, since it also
# cuts the AXI readies within the cycle (td_rake Interface Specification, section 9).
set_input_delay {*}$axi_reference -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$axi_reference -min 0.0 [get_ports core_rst_n]

# The core-side synchronizer clears on core_rst_n and releases it on core_clk, whose tree
# reaches it about 1 ns after the axi_clk registers, so its reset pins take core_rst_n as
# an asynchronous input. A timing model of the block has no such pins and needs no exception.
set core_sync_resets [get_pins -quiet {u_core_reset_sync.stages*/RESET_B}]
if {[llength $core_sync_resets] > 0} {
    # One core_clk period from the axi_clk edge, the 4.0 ns input delay included, so that
    # the synchronizer is clear by the first core_clk edge after the fall and the reset
    # tree has the next period to clear the symbol port (make reset-clear).
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_sync_resets
    # Removal is checked at the synchronizer outputs, not at the raw reset input.
    set_false_path -hold -from [get_ports core_rst_n] -to $core_sync_resets
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# axi_rst_n asserts asynchronously and is released through a two-flop synchronizer, so its
# paths carry no clock relation. The bound keeps the assertion within half a core_clk period.
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports axi_rst_n]
# Removal is checked at the synchronizer outputs, not at the raw reset input.
set_false_path -hold -from [get_ports axi_rst_n]

# The fall of axi_rst_n leaves u_axi_reset_sync at once. From its output it reaches the
# AXI request, which takes a transfer only where the port shows its ready, and through a
# delay line of three cells (u_axi.u_ready_cut) it cuts the ready outputs (td_rake
# Interface Specification, section 9). The request must see the fall before the readies
# show it, so its way from the synchronizer's output is bounded from above and the
# readies' way from below. Timing follows the clock edge through that output, whose two
# ways from there are those of the fall; make reset-fall-axi times the fall itself.
set axi_cut_source  [get_cells -quiet {u_axi_reset_sync.stages[1]*}]
set axi_cut_request [get_pins -quiet {u_axi.request$_*/D}]
if {[llength $axi_cut_source] == 1 && [llength $axi_cut_request] == 1} {
    set_max_delay 2.0 -ignore_clock_latency -from $axi_cut_source -to $axi_cut_request
    set_min_delay 1.0 -ignore_clock_latency -from $axi_cut_source \
        -to [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The scan inputs carry no data in functional operation and have no budget there, so they
# are only bounded like the resets. The shift mode times them against the test clock. The
# scan outputs need nothing here, because test_mode = 0 holds them at 0.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
# No hold relation exists at the scan ports in functional operation.
set_false_path -hold -from [get_ports scan_in*]
