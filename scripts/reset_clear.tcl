# ============================================================================
# reset_clear.tcl  Clear of the symbol port by core_rst_n, one corner
# ============================================================================

source flow/settings.tcl

set corner   $::env(CORNER)
set database $::env(DATABASE)
set spef     $::env(SPEF)
set report   $::env(REPORT)
set edge     $::env(EDGE)

# One corner a session, as sign-off times it
if {$corner eq "slow"} { set libs $slow_libs } else { set libs $fast_libs }
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The clear runs through the reset-to-output arcs of the synchronizer and of the port's
# flops, which timing leaves out by default. The port must show the cleared value at
# the given core_clk edge after the one from which core_rst_n falls, with the output
# budget of the port. The exceptions below hold in this session alone.
set sta_preset_clear_arcs_enabled 1
set symbol_ports [get_ports -filter "direction == output" sym_*]
set_false_path -hold -from [get_ports core_rst_n] -to $symbol_ports
if {$edge > 1} {
    set_multicycle_path -setup $edge -from [get_ports core_rst_n] -to $symbol_ports
}

set path [lindex [find_timing_paths -from [get_ports core_rst_n] -to $symbol_ports -path_delay max] 0]
if {$path eq ""} { error "reset_clear: no clear path from core_rst_n to the symbol port" }
set slack   [get_property $path slack]
set arrival [get_property $path arrival]
set end     [get_full_name [get_property $path endpoint]]

set channel [open $report w]
puts $channel "corner\tedge\tworst_port\tarrival_ns\tslack_ns"
puts $channel [format "%s\t%d\t%s\t%.3f\t%.3f" $corner $edge $end $arrival $slack]
close $channel
report_checks -from [get_ports core_rst_n] -to $symbol_ports -path_delay max -digits 3
