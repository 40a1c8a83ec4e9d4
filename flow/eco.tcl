# ============================================================================
# eco.tcl  Logic patch on spare cells, routed in metal alone
# ============================================================================

source flow/settings.tcl

set start_db  $::env(START_DB)
set patch     $::env(ECO_PATCH)

# A later ECO may bring its own constraints, which the reports below read
if {[info exists ::env(ECO_SDC)]} { set func_sdc $::env(ECO_SDC) }

# The same thread count as the routing stage, so that the run repeats exactly
set_thread_count 8

# ----------------------------------------------------------------------------
# Start database at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $start_db
set_extraction_rules_file $rc_rules
set ::clock_tree_built 1
read_sdc $func_sdc

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Connections of the patch
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -start_incremental

# Each line is 'net NAME', 'connect INSTANCE PIN NET' or 'tie INSTANCE PIN NET'. A connected
# pin leaves its old net, which then counts as touched too, like the spare's tie net or a
# rewired D input. A tied pin puts a spare that an earlier patch took back on its tie net.
set touched [dict create]
set channel [open $patch]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
            odb::dbNet_create $block $name
            dict set touched $name 1
        }
        connect - tie {
            lassign [lrange $fields 1 3] instance pin name
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} { error "eco: no instance $instance" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: no pin $instance/$pin" }
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name" }
            # A spare that the patch takes becomes ordinary logic, so it loses its dont_touch,
            # and one that goes back to its tie net gets it again. Other cells keep theirs. A
            # tie net keeps the mark, which is lifted only while the pin leaves it.
            if {[string match "spare_*" $instance]} { $inst setDoNotTouch 0 }
            if {[lindex $fields 0] eq "tie"} {
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && ![$other_net isSpecial]} { dict set touched [$other_net getName] 1 }
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                set held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $held
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $held
            dict set touched $name 1
            if {[lindex $fields 0] eq "tie"} { $inst setDoNotTouch 1 }
        }
        default { error "eco: unreadable line '$line'" }
    }
}
close $channel

# Only the touched nets lose their wires, and the router draws them again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/route_drc.rpt -verbose 1

check_antennas -report_file $build/route_antenna.rpt
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set report [open $build/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report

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
