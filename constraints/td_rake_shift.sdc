# ============================================================================
# td_rake_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clock ports carry the same 50 MHz test clock in shift and capture.
create_clock -name core_clk -period 20.0 -waveform {0.0 10.0} [get_ports core_clk]
create_clock -name axi_clk -period 20.0 -waveform {0.0 10.0} [get_ports axi_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The test clock reaches both pins with the same 0.15 ns allowed between them as in
# functional mode, and hold on the crossing paths does not depend on the period.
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

# The reset synchronizers are bypassed under test, so the reset inputs reach every flop directly.
# scan_en stays free, which times shift, capture and its own buffer tree in one mode.
set_case_analysis 1 [get_ports test_mode]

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
# core_clk: scan chains and scan enable
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 5.0 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_reference -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# core_clk: samples and soft symbols
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 5.0 [get_ports {rx_* sym_ready}]
set_input_delay  {*}$core_reference -min 0.0 [get_ports {rx_* sym_ready}]
set_output_delay {*}$core_reference -max 5.0 [get_ports -filter "direction == output" sym_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports -filter "direction == output" sym_*]

# ----------------------------------------------------------------------------
# axi_clk: AXI4-Lite slave
# ----------------------------------------------------------------------------

set_input_delay  {*}$axi_reference -max 5.0 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$axi_reference -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_reference -max 5.0 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_reference -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# core_rst_n cuts the AXI readies and feeds the slave's registers, which are timed like any
# tester input of the port.
set_input_delay  {*}$axi_reference -max 5.0 [get_ports core_rst_n]
set_input_delay  {*}$axi_reference -min 0.0 [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Resets at the flops
# ----------------------------------------------------------------------------

# The tester changes the resets only between shift bursts, and through the bypass they reach
# the reset pin of every flop. Half a shift period leaves room for the reset buffer tree. For
# core_rst_n the bound counts from the edge: its 5.0 ns input delay, then 10 ns from the pin.
set reset_pins [get_pins -quiet */RESET_B]
if {[llength $reset_pins] > 0} {
    set_max_delay 15.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_pins
    # Removal at the flops is the tester's concern, for the same reason.
    set_false_path -hold -from [get_ports core_rst_n] -to $reset_pins
}

# axi_rst_n also reaches the AXI request register through the bypass, and the AXI valid and
# ready outputs through the gates that cut them. It has the same bound everywhere, and at those
# outputs their 5.0 ns output delay counts against it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
