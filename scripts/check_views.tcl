# ============================================================================
# check_views.tcl  Read-back of the hand-off views
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set part  $::env(PART)
set views $::env(VIEWS)

# Records for check_views.py start with "view", and each section with "=== ".
# Every tool message between two markers belongs to that section.

# ----------------------------------------------------------------------------
# LEF abstract on the technology LEF
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
    read_lef $tech_lef
    puts "=== read abstract"
    read_lef $views/$design.lef
    puts "=== abstract"

    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "abstract has no macro $design" }
    puts "view macro [$master getName] [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"

    foreach term [$master getMTerms] {
        puts "view pin [$term getName] [$term getSigType] [$term getIoType]"
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts "view shape [$term getName] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}]\
                      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts "view obstruction [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}]\
              [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
    puts "=== end"
    exit
}

# ----------------------------------------------------------------------------
# Netlist on the kit's cells, or the model alone
# ----------------------------------------------------------------------------

# The model stands alone on the technology LEF, as the modem reads it
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_lef $tech_lef

if {$part eq "model"} {
    puts "=== read model"
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib
    read_verilog $::env(WRAPPER)
    link_design ${design}_model
} else {
    foreach lib [set ${corner}_libs] { read_liberty $lib }
    read_lef $cell_lef
    read_lef $sram_lef
    puts "=== read netlist"
    read_verilog $views/$design.v
    link_design $design
}

if {$part eq "netlist"} {
    puts "=== ports"
    foreach port [get_ports *] {
        puts "view port [get_full_name $port] [get_property $port direction]"
    }
    puts "view instances [llength [get_cells *]]"
}

# ----------------------------------------------------------------------------
# Constraints of one mode on the netlist, against the project's own
# ----------------------------------------------------------------------------

if {$part in {netlist source}} {
    set mode $::env(MODE)
    puts "=== read constraints"
    if {$part eq "netlist"} {
        read_sdc $views/${design}_$mode.sdc
    } else {
        set ::clock_tree_built 1
        # A patched copy brings its own constraints (CONSTRAINTS_FUNC, CONSTRAINTS_SHIFT)
        set own "CONSTRAINTS_[string toupper $mode]"
        if {[info exists ::env($own)]} {
            read_sdc $::env($own)
        } else {
            read_sdc constraints/${design}_$mode.sdc
        }
        set_propagated_clock [all_clocks]
    }
    puts "=== slack"
    read_spef $views/$design.spef
    puts "view slack $mode setup [format %.4f [worst_slack -max]]"
    puts "view slack $mode hold [format %.4f [worst_slack -min]]"
    puts "=== end"
    exit
}

# ----------------------------------------------------------------------------
# Port timing, flat or through the model, one corner a session
# ----------------------------------------------------------------------------

# Input figures: setup or hold time against the clock edge at its port, from the worst
# path of each capture clock. Output figures: arrival at the port after the launching
# edge, which lies at time 0. Both sides measure the same way, so the model pin and its
# wrapper port count as one point.
proc port_timing {port edge delay {record timing}} {
    set direction [get_property [get_ports $port] direction]
    set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set worst {}
    foreach path_end [find_timing_paths $option [get_ports $port] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set points [get_property $path_end points]
        set start  [get_property [lindex $points 0] arrival]
        set end    [get_property [lindex $points end] arrival]
        set clock  [get_property $path_end endpoint_clock]
        # A bound without a clock (set_max_delay) gives no figure against an edge
        if {$clock eq ""} continue
        set clock  [get_full_name $clock]
        if {$direction eq "input" && [$path_end is_output_delay]} {
            set kind    [expr {$delay eq "max" ? "late" : "early"}]
            set clock   [get_full_name [get_property $path_end endpoint]]
            set value   [expr {$end - $start}]
        } elseif {$direction eq "input"} {
            set kind    [expr {$delay eq "max" ? "setup" : "hold"}]
            set latency [expr {[$path_end target_clk_delay] * 1e9}]
            set margin  [expr {[$path_end margin] * 1e9}]
            set data    [expr {$end - $start}]
            set value   [expr {$delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
        } else {
            set kind    [expr {$delay eq "max" ? "late" : "early"}]
            set clock   [get_full_name [get_property $path_end startpoint_clock]]
            set value   $end
        }
        # Early output figures keep the least, all others the most
        set key "$kind $clock"
        set sign [expr {$kind eq "early" ? -1 : 1}]
        if {![dict exists $worst $key] || $sign * $value > $sign * [dict get $worst $key]} {
            dict set worst $key $value
        }
    }
    dict for {key value} $worst {
        puts "view $record $port $edge $key [format %.4f $value]"
    }
}

set ::clock_tree_built 1
puts "=== read model constraints"
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$part eq "flat"} {
    read_spef $views/$design.spef
}

# A path from an input straight to an output (core_rst_n's cut of the AXI readies) counts
# from an input delay whose reference pin the model lacks, so it is compared as a delay
# through the block, and left out of the output arrivals below.
puts "=== through timing"
set through_pairs [dict create]
foreach input [get_ports -filter "direction == input" *] {
    if {[get_full_name $input] in {core_clk axi_clk}} continue
    foreach edge {rise fall} {
        foreach delay {max min} {
            foreach path_end [find_timing_paths -${edge}_from $input -to [all_outputs] -path_delay $delay \
                                  -group_path_count 1000 -endpoint_path_count 1] {
                set points [get_property $path_end points]
                set start  [get_property [lindex $points 0] arrival]
                set end    [get_property [lindex $points end] arrival]
                set output [get_full_name [get_property [lindex $points end] pin]]
                set kind   [expr {$delay eq "max" ? "late" : "early"}]
                puts "view through [get_full_name $input] $output $edge $kind [format %.4f [expr {$end - $start}]]"
                dict set through_pairs [get_full_name $input] $output 1
            }
        }
    }
}
dict for {input outputs} $through_pairs {
    set_false_path -from [get_ports $input] -to [get_ports [dict keys $outputs]]
}

puts "=== port timing"
set inputs  [get_ports -filter "direction == input" {rx_* s_axi_* sym_ready}]
set outputs [get_ports -filter "direction == output" {sym_* s_axi_*}]
foreach port [concat $inputs $outputs] {
    foreach edge {rise fall} {
        foreach delay {max min} {
            port_timing [get_full_name $port] $edge $delay
        }
    }
}

# core_rst_n is an axi_clk input as well, but it also reaches the core-side synchronizer
# under exceptions that the model leaves out, so its checks go to records of their own.
puts "=== reset timing"
foreach edge {rise fall} {
    foreach delay {max min} {
        port_timing core_rst_n $edge $delay constraint
    }
}
puts "=== end"
exit
