# ============================================================================
# spares.tcl  Spare cells for fixes in metal alone
# ============================================================================

# Each cluster holds the gates of a small logic fix, and a flop, with every input on a
# tie-low cell of its own cluster. Clusters stand in the unit regions, one for each
# spare_region_area of region, spread along the region's long side. The gates and the
# tie nets are dont_touch, so repair leaves them alone. The flops are not, because the
# clock tree builder stops on a dont_touch flop. A flop's tied clock keeps it off the
# tree, except in a port cluster, whose flops are sinks of the clocks of its region and
# held in reset.

# Net of a clock source: a port's net, or the net on an instance pin
proc spare_clock_net {block source} {
    if {[string first / $source] < 0} {
        set net [$block findNet $source]
    } else {
        set inst [$block findInst [file dirname $source]]
        if {$inst eq "NULL"} { error "spare clock source $source not found" }
        set net [[$inst findITerm [file tail $source]] getNet]
    }
    if {$net eq "NULL"} { error "spare clock source $source has no net" }
    return $net
}

proc spare_create {block} {
    set dbu    [$block getDbUnitsPerMicron]
    set db     [ord::get_db]
    set tie    [$db findMaster [lindex $::tie_low 0]]
    set clusters 0
    set cells    0

    foreach region [$block getRegions] {
        set name [$region getName]
        if {$name in $::spare_skip_regions} continue
        set group [lindex [$region getGroups] 0]
        set box   [lindex [$region getBoundaries] 0]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set area   [expr {double($width) * $height / $dbu / $dbu}]
        set count  [expr {max(1, int(round($area / $::spare_region_area)))}]
        set kinds  $::spare_kinds
        set clocks {}
        if {$name in $::spare_port_regions} {
            set count [expr {max($count, $::spare_port_clusters)}]
            set kinds [concat $::spare_port_kinds [list $::spare_flop [llength [dict get $::spare_port_flops $name]]]]
            set clocks [lmap source [dict get $::spare_port_flops $name] { spare_clock_net $block $source }]
        }

        for {set index 0} {$index < $count} {incr index} {
            # Points at equal steps along the long side, on the middle of the short one
            set step [expr {($index + 0.5) / $count}]
            if {$width >= $height} {
                set x [expr {[$box xMin] + int($step * $width)}]
                set y [expr {[$box yMin] + $height / 2}]
            } else {
                set x [expr {[$box xMin] + $width / 2}]
                set y [expr {[$box yMin] + int($step * $height)}]
            }
            set prefix "spare_${name}_$index"

            # Inputs of the cluster in groups of the fanout limit, one tie cell each
            set inputs {}
            set members {}
            foreach {master number} $kinds {
                set cell [$db findMaster $master]
                if {$cell eq "NULL"} { error "spare cell $master not found" }
                for {set copy 0} {$copy < $number} {incr copy} {
                    set kind [regsub {^sg13g2_} $master {}]
                    set inst [odb::dbInst_create $block $cell "${prefix}_${kind}_$copy"]
                    lappend members $inst
                    foreach iterm [$inst getITerms] {
                        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                        if {[llength $clocks] && [[$iterm getMTerm] getName] eq "CLK"} {
                            $iterm connect [lindex $clocks $copy]
                            continue
                        }
                        lappend inputs $iterm
                    }
                }
            }
            for {set first 0} {$first < [llength $inputs]} {incr first $::sram_tie_fanout} {
                set number [expr {$first / $::sram_tie_fanout}]
                set source [odb::dbInst_create $block $tie "${prefix}_tie_$number"]
                set net    [odb::dbNet_create $block "${prefix}_tie_${number}_net"]
                [$source getFirstOutput] connect $net
                foreach iterm [lrange $inputs $first [expr {$first + $::sram_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                $net setDoNotTouch 1
                lappend members $source
            }

            foreach inst $members {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                $group addInst $inst
                if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
                incr cells
            }
            incr clusters
        }
    }
    puts "spare cells: $cells in $clusters clusters"
}
