# ============================================================================
# clock_levels.tcl  Clock tree cells, sinks and port paths to tables
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set output $::env(OUTPUT)
file mkdir [file dirname $output]

# One corner a session, because a session with several mixes their latencies
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/route.odb
read_spef $build/final.spef

# The reference register of the port budgets is chosen on the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin arrivals
# ----------------------------------------------------------------------------

# Midway between early and late rise, so that the derates of both sides cancel
proc pin_arrival {inst_name pin_name} {
    set pin [get_pins -quiet "$inst_name/$pin_name"]
    if {$pin eq ""} { return "" }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [format %.4f [expr {($early + $late) / 2.0}]]
}

proc net_length {net dbu} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [format %.1f [expr {double([$wire getLength]) / $dbu}]]
}

proc cell_kind {master} {
    set name [$master getName]
    if {[string match *lgcp_* $name]} { return gate }
    if {[$master isSequential] || [$master isBlock]} { return sink }
    if {[string match sg13g2_dlygate* $name]} { return delay }
    return buffer
}

# ----------------------------------------------------------------------------
# Tree walk from each clock port
# ----------------------------------------------------------------------------

set cells [open $output.cells.tsv w]
puts $cells [join {clock name master kind depth gates parent x y fanout in_ns out_ns wire_um net} \t]
set tree_insts {}

foreach clock {core_clk axi_clk} {
    set front [list [list [[$block findBTerm $clock] getNet] port 0 0]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net parent depth gates
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set kind   [cell_kind $master]
                set name   [$inst getName]
                lassign [$inst getLocation] x y
                set in_ns  [pin_arrival $name [[$iterm getMTerm] getName]]
                set level  [expr {$depth + 1}]
                if {$kind eq "sink"} {
                    puts $cells [join [list $clock $name [$master getName] $kind $level $gates $parent \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 0 $in_ns $in_ns 0 -] \t]
                    continue
                }
                set out_net "NULL"
                set out_pin ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set out_net [$other getNet]
                        set out_pin [[$other getMTerm] getName]
                    }
                }
                if {$out_net eq "NULL"} continue
                set fanout 0
                foreach load [$out_net getITerms] { if {[$load isInputSignal]} { incr fanout } }
                set below [expr {$kind eq "gate" ? $gates + 1 : $gates}]
                puts $cells [join [list $clock $name [$master getName] $kind $level $below $parent \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $fanout $in_ns \
                    [pin_arrival $name $out_pin] [net_length $out_net $dbu] [$out_net getName]] \t]
                lappend tree_insts $name
                lappend next [list $out_net $name $level $below]
            }
        }
        set front $next
    }
}

# Wire of the port nets themselves, driven by no cell
foreach clock {core_clk axi_clk} {
    set net [[$block findBTerm $clock] getNet]
    puts $cells [join [list $clock $clock port port 0 0 - 0 0 [llength [$net getITerms]] 0 0 [net_length $net $dbu] [$net getName]] \t]
}
close $cells

# ----------------------------------------------------------------------------
# Power of the tree cells
# ----------------------------------------------------------------------------

# No activity is read: clock nets toggle at their clock's rate, including behind the gates
report_power -instances [get_cells $tree_insts] -format json -digits 9 > $output.power.json
report_power -digits 6 > $output.power_total.rpt

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

set ports [open $output.ports.tsv w]
puts $ports [join {port direction register} \t]
foreach port [get_ports {sym_valid sym_channel* sym_data*}] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        puts $ports [join [list [get_full_name $port] output [get_full_name $cell]] \t]
    }
}
foreach port [get_ports {rx_* sym_ready}] {
    foreach pin [get_fanout -from $port -endpoints_only] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        puts $ports [join [list [get_full_name $port] input [get_full_name $cell]] \t]
    }
}
close $ports

report_checks -path_delay max -to [get_ports {sym_valid sym_channel* sym_data*}] -group_path_count 40 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $output.paths_out.rpt
report_checks -path_delay max -from [get_ports {rx_* sym_ready}] -group_path_count 60 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $output.paths_in.rpt
report_checks -path_delay min -from [get_ports {rx_* sym_ready}] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 3 > $output.paths_in_hold.rpt
