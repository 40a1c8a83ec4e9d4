# ============================================================================
# ties.tcl  Shared tie cells for the SRAMs' constant pins
# ============================================================================

# Each SRAM holds about 160 constant inputs (BIST port, bit mask, delay select),
# and repair would give every one its own tie cell. The pins sit side by side on
# the SRAM's lower edge, so they share a tie cell in groups of the fanout limit,
# placed under the middle of the group. The nets are kept from repair.

proc tie_masters {} {
    set masters {}
    foreach master [list [lindex $::tie_low 0] [lindex $::tie_high 0]] {
        lappend masters $master
    }
    return $masters
}

proc tie_share_sram_pins {block fanout} {
    set dbu     [$block getDbUnitsPerMicron]
    set masters [tie_masters]
    set created 0
    set moved   0

    set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    foreach sram $srams {

        # Constant pins of this SRAM by tie master
        set groups [dict create]
        foreach iterm [$sram getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set master [tie_source $net]
            if {$master ni $masters} continue
            set box [$iterm getBBox]
            dict lappend groups $master [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
        }

        dict for {master pins} $groups {
            set pins [lsort -integer -index 0 $pins]
            set cell [[ord::get_db] findMaster $master]
            for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
                set group [lrange $pins $first [expr {$first + $fanout - 1}]]
                set name  "tie_sram_$created"
                set tie   [odb::dbInst_create $block $cell $name]
                set net   [odb::dbNet_create $block "${name}_net"]
                [$tie getFirstOutput] connect $net

                set x_sum 0
                set y_low [lindex $group 0 1]
                foreach pin $group {
                    set iterm [lindex $pin 2]
                    set old   [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                    set x_sum [expr {$x_sum + [lindex $pin 0]}]
                    set y_low [expr {min($y_low, [lindex $pin 1])}]
                    incr moved
                    tie_drop_if_unloaded $block $old
                }

                # Below the pin edge, inside the SRAM's keep-out, where detailed
                # placement finds the nearest free site
                set x [expr {$x_sum / [llength $group] - [$cell getWidth] / 2}]
                set y [expr {$y_low - int(2 * $::row_step)}]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                $net setDoNotTouch 1
                incr created
            }
        }
    }
    puts "SRAM constant pins on shared tie cells: $moved pins, $created tie cells"
}

# Master of the tie cell behind a net, through the buffers that repair may have added
proc tie_source {net} {
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![scan_is_buffer $inst]} { return [[$inst getMaster] getName] }
        set net [[$inst getFirstInput] getNet]
    }
    return ""
}

# A tie cell or buffer left with no load is removed with its net
proc tie_drop_if_unloaded {block net} {
    if {$net eq "NULL" || [llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0} return
    set driver [scan_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set input [$inst getFirstInput]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} { tie_drop_if_unloaded $block $upstream }
    }
    odb::dbNet_destroy $net
}
