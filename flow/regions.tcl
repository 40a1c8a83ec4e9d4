# ============================================================================
# regions.tcl  Cells join the region that they stand in
# ============================================================================

# Legalization keeps every cell that belongs to no group out of all regions, and puts
# every member of a group back into its region. Repair and the tree builder place new
# buffers and move logic where timing wants them, across region edges too, so ahead of
# each legalization an unnamed cell joins the group of the region that holds its centre
# and leaves any other. Legalization then moves it to a free site nearby, instead of up
# to the die's width away. Cells with a unit's name keep their group.
proc region_join {block} {
    set reach [expr {round($::region_gap * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq ""} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }

    set joined 0
    set left   0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
        set current [$inst getGroup]
        if {$current ne "NULL" && [regexp {^u_[a-z]} [$inst getName]]} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        # The region that holds the centre, or else the nearest one within a channel's
        # width, since a channel between regions has too few free sites for the wide
        # buffers of the trees
        set target "NULL"
        set nearest $reach
        foreach box $boxes {
            lassign $box box_left box_bottom box_right box_top group
            set distance [expr {max($box_left - $x, 0, $x - $box_right) + max($box_bottom - $y, 0, $y - $box_top)}]
            if {$distance == 0} {
                set target $group
                break
            }
            if {$distance <= $nearest} {
                set target  $group
                set nearest $distance
            }
        }
        if {$target eq $current} continue
        if {$current ne "NULL"} {
            $current removeInst $inst
            incr left
        }
        if {$target ne "NULL"} {
            $target addInst $inst
            incr joined
        }
    }
    puts "region_join: $joined cells joined the region that holds them, $left left a region"
    return $joined
}

# The clock tree builder puts its buffers on legal sites outside every region, so a
# gated branch inside a unit's region gets its buffers in the channels around it, up to
# the region's half width away from its flops (in the first layout with regions, 100 mm
# more clock wire than without). The regions are therefore lifted while the tree is
# built and set up again afterwards with the same boxes and members, and the new
# buffers then join the region that they stand in. Without regions the builder also
# moves clock gates toward their registers, the unit gates out of the root region too,
# so every member stays locked in place until the regions are back.
proc region_lift {block} {
    set saved {}
    foreach region [$block getRegions] {
        set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
        set members {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend members [$inst getName]
                if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
            }
        }
        lappend saved [list [$region getName] [$region getRegionType] $boxes $members]
    }
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "region_lift: [llength $saved] regions lifted"
    return $saved
}

proc region_restore {block saved} {
    foreach entry $saved {
        lassign $entry name type boxes members
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes { odb::dbBox_create $region {*}$box }
        set group [odb::dbGroup_create $region $name]
        foreach member $members {
            set inst [$block findInst $member]
            if {$inst eq "NULL"} continue
            $group addInst $inst
            if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        }
    }
    puts "region_restore: [llength $saved] regions set up again"
}
