# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill
# ============================================================================

source flow/settings.tcl
source flow/regions.tcl

# Detailed routing is most of the run time, so it gets twice the threads of the other stages
set route_threads 8
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/cts.odb
set_extraction_rules_file $rc_rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity kept back per layer. Metal2 carries most pin access and Metal3 the rest, so
# they keep more in reserve, and the detailed router then spends far less time in them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $build/route_congestion.rpt

# The constraints are read again on the routed estimates, so that the port budgets count
# from the register that is now nearest the mean arrival.
estimate_parasitics -global_routing
read_sdc $func_sdc
report_worst_slack -max -digits 3 >  $build/route_global.rpt
report_tns -max -digits 3         >> $build/route_global.rpt
report_worst_slack -min -digits 3 >> $build/route_global.rpt
report_tns -min -digits 3         >> $build/route_global.rpt

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------

# Hold on the extracted wires read up to 0.07 ns worse than on the global routes, on
# ordinary register paths as well as at the SRAM inputs, so every path keeps 0.1 ns here.
set hold_margin 0.1

# Extraction reads some long nets up to a few percent above the global route's estimate,
# which left one output at the capacitance limit, so the limits keep a margin here.
global_route -start_incremental
repair_design -cap_margin 10 -slew_margin 10
# The same setup margin as after the clock tree, for the maximum RC of sign-off
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin $hold_margin
region_join [ord::get_db_block]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $build/route_global.rpt
report_tns -max -digits 3         >> $build/route_global.rpt
report_worst_slack -min -digits 3 >> $build/route_global.rpt
report_tns -min -digits 3         >> $build/route_global.rpt

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/route_antenna_global.rpt

# Plain fill only, because the decap cells break the kit's rule M1.b. Placed ahead of the
# detailed route, the fill is routed around and stays clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/route_drc.rpt -verbose 1

check_antennas -report_file $build/route_antenna.rpt
global_connect

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------

# Sign-off extracts the DEF with an older release of the extractor, which can split a net
# that this one and LVS find whole. The nets listed for the layout in flow/reroute.txt lose
# their wires and are routed again, before the results are written.
set layout  [file tail $build]
set reroute {}
set listing [open flow/reroute.txt]
foreach line [split [read $listing] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} { error "reroute.txt: cannot read '$line'" }
    lassign $line name net
    if {$name eq $layout} { lappend reroute $net }
}
close $listing

if {[llength $reroute]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $reroute {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "reroute.txt: no net $name in $layout" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $build/route_drc_again.rpt -verbose 1
    check_antennas -report_file $build/route_antenna.rpt
    global_connect
    puts "routed again: $reroute"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the router's patches
write_db  $build/route.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
read_spef $build/final.spef
read_sdc $func_sdc

report_design_area                      >  $build/route.rpt
report_worst_slack -max -digits 3       >> $build/route.rpt
report_tns -max -digits 3               >> $build/route.rpt
report_worst_slack -min -digits 3       >> $build/route.rpt
report_tns -min -digits 3               >> $build/route.rpt
report_checks -path_delay max -group_path_count 5 > $build/route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.rpt
