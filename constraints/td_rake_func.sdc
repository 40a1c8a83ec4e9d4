# ============================================================================
# td_rake_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 7.142 -waveform {0.0 3.571} [get_ports core_clk]
create_clock -name axi_clk -period 14.284 -waveform {0.0 7.142} [get_ports axi_clk]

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
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets assert asynchronously and are released through a two-flop synchronizer, so their
# paths carry no clock relation. The bound keeps the assertion within half a core_clk period.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Removal is checked at the synchronizer outputs, not at the raw reset inputs.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The scan inputs carry no data in functional operation and have no budget there, so they
# are only bounded like the resets. The shift mode times them against the test clock. The
# scan outputs need nothing here, because test_mode = 0 holds them at 0.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_in*]
# No hold relation exists at the scan ports in functional operation.
set_false_path -hold -from [get_ports scan_in*]
