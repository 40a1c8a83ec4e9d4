# ============================================================================
# synth.tcl  gatesyn synthesis of td_rake
# ============================================================================

# Arguments: design.json, finger count, constraints, output folder
lassign $argv design_json fingers sdc out_dir
set root [file dirname [file normalize $design_json]]
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ----------------------------------------------------------------------------
# Design list
# ----------------------------------------------------------------------------

# gatesyn's Tcl has no JSON package, so the two lists are picked out of design.json by pattern.
proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
    return [lmap {all item} [regexp -all -inline {"([^"]*)"} $body] { set item }]
}

set channel [open $design_json]
set design [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $design -> top
set sources  [lmap path [json_list $design files] { file join $root $path }]
set includes [lmap path [json_list $design inc] { file join $root $path }]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells kept out of mapping:
#   sdf*            scan flops, which the scan step swaps in for plain flops
#   lgcp, slgcp     clock gates, which come from rake_clock_gate instances alone
#   dl*             latches and delay cells; the scan step adds the only latches,
#                   and delay cells are left to hold repair after the clock tree
#   ebufn, einvn    three-state drivers, as the block has no three-state net
#   sighold         bus keeper, for the same reason
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold}

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set options [list -top $top -parameter FINGERS=$fingers]
foreach folder $includes { lappend options -include $folder }
read_rtl {*}$options {*}$sources

# Registers keep their names and polarity, so that equivalence pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesize and write
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -stages $out_dir/synth_stages

file mkdir $out_dir
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
report_results            > $out_dir/synth_results.rpt
report_cell_usage         > $out_dir/synth_cells.rpt
report_design_area        > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt

# Flops and named cells of each unit, by the first level of the flattened names. The
# netlist is flat, so logic cells have made-up names and count under (top).
set flops [dict create]
foreach cell [all_registers -cells] { dict set flops [get_full_name $cell] 1 }
set units [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^([^./]+)[./]} $name -> unit]} { set unit (top) }
    dict incr units "$unit cells"
    dict incr units "$unit flops" [dict exists $flops $name]
    set area [get_property $cell area]
    dict set units "$unit area" [expr {([dict exists $units "$unit area"] ? [dict get $units "$unit area"] : 0.0) + $area}]
}
set report [open $out_dir/synth_units.rpt w]
puts $report [format "%-20s %8s %8s %12s" unit cells flops area_um2]
foreach key [lsort [dict keys $units "* cells"]] {
    set unit [lindex $key 0]
    puts $report [format "%-20s %8d %8d %12.1f" $unit [dict get $units "$unit cells"] \
                      [dict get $units "$unit flops"] [dict get $units "$unit area"]]
}
close $report
