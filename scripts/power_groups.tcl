# ============================================================================
# power_groups.tcl  Power of every cell, with its clock-tree group
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set activity $::env(ACTIVITY)
set from_ps  $::env(FROM_PS)
set output   $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Design and activity, as for the power check
# ----------------------------------------------------------------------------

set typical_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $kit/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
foreach lib $typical_libs { read_liberty $lib }
read_db $::env(DATABASE)
read_sdc $func_sdc
read_spef $::env(SPEF)
read_vcd -nets -scope tb_td_rake/dut -begin_time $from_ps $activity

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc is_clock_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    regexp {gcp_} [[$inst getMaster] getName]
}

# Unit of an instance, from the first level of its name
proc unit_of {name} {
    set name [string map {"\\" ""} $name]
    if {[regexp {^u_finger\[(\d+)\]} $name]} { return fingers }
    if {[regexp {^u_mrc\[(\d+)\]} $name -> index]} { return mrc$index }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} { return [string range $unit 2 end] }
    return ""
}

# Each cell reached from a clock port is given the group of the path that reaches it:
# the trunk up to the gates, the line of the root flops, the branch of a root gate's unit,
# or the axi_clk tree. A cell met twice keeps its first group.
set group [dict create]
proc walk {port start_group} {
    global block group
    set queue [list [list [[$block findBTerm $port] getNet] $start_group]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net owner
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $group $name]} continue
            set master [[$inst getMaster] getName]
            if {[string match "spare_*" $name]} {
                dict set group $name spare
                continue
            }
            if {[is_clock_gate $inst]} {
                if {$owner eq "trunk"} {
                    set unit [unit_of $name]
                    dict set group $name "root_gate:$unit"
                    lappend queue [list [cell_output $inst] "branch:$unit"]
                } else {
                    dict set group $name $owner
                    lappend queue [list [cell_output $inst] $owner]
                }
            } elseif {[is_clock_buffer $inst]} {
                set next $owner
                if {$owner eq "trunk" && [string match "clk_pad_*_root*" $name]} { set next root_line }
                dict set group $name [expr {$owner eq "trunk" && $next eq "trunk" ? "trunk" : $next}]
                lappend queue [list [cell_output $inst] $next]
            } elseif {[$inst isBlock]} {
                dict set group $name macro
            } else {
                dict set group $name [expr {$owner eq "trunk" ? "root_line" : $owner}]
            }
        }
    }
}
walk core_clk trunk
walk axi_clk axi

# ----------------------------------------------------------------------------
# Power of every cell
# ----------------------------------------------------------------------------

report_power -instances [get_cells *] -digits 9 -format json > $output.json

set stream [open $output.groups w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $group $name]} {
        set key [dict get $group $name]
    } elseif {[$inst isBlock]} {
        set key macro
    } elseif {[string match "spare_*" $name]} {
        set key spare
    } elseif {[unit_of $name] ne ""} {
        set key "logic:[unit_of $name]"
    } elseif {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
        # Synthesis flattens the logic gates' names, so their unit is not known
        set key logic:gates
    } else {
        set key logic:flow
    }
    puts $stream "$name\t[[$inst getMaster] getName]\t$key"
}
close $stream
