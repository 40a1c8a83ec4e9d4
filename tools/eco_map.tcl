# ============================================================================
# eco_map.tcl  gatesyn mapping of ECO patch logic onto spare kinds
# ============================================================================

# Arguments: patch Verilog, top module, output netlist, then the usable cells
set source [lindex $argv 0]
set top    [lindex $argv 1]
set output [lindex $argv 2]
set cells  [lrange $argv 3 end]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 1
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the kinds that the spare clusters hold
set_dont_use {sg13g2_*}
unset_dont_use $cells

read_rtl -top $top $source
synthesize -goal area
write_netlist $output
report_cell_usage
