# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/floorplan.odb
read_sdc $func_sdc
set_extraction_rules_file $rc_rules
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A named cell belongs to the unit at the first level of its name: u_finger[3] or
# u_finger_3 is finger 3, u_mrc[1] is channel 1. Synthesis names flops and instances
# only, so the logic with made-up names joins the nearest unit whose cells it feeds,
# found by walking back from every named cell at once and stopping at flops.
set label [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^(u_[a-z]+)(?:\\?\[(\d+)\\?\]|_(\d+))?[./]} [$inst getName] -> unit index other]} {
        dict set label $inst [string trim "$unit $index$other"]
    }
}
set front [dict keys $label]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        set unit [dict get $label $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set driver [scan_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[dict exists $label $source] || [[$source getMaster] isSequential] || [[$source getMaster] isBlock]} continue
            dict set label $source $unit
            lappend next $source
        }
    }
    set front $next
}

set members [dict create]
set areas   [dict create]
dict for {inst unit} $label {
    set master [$inst getMaster]
    dict lappend members $unit $inst
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) \
                                + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
proc unit_area {units} {
    set total 0.0
    foreach unit $units {
        if {[dict exists $::areas $unit]} { set total [expr {$total + [dict get $::areas $unit]}] }
    }
    return $total
}

# ----------------------------------------------------------------------------
# Placement regions from the data flow
# ----------------------------------------------------------------------------

set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]

set sram_master [[ord::get_db] findMaster $sram]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# The placer keeps other cells out of a region, so a region is filled a fifth above the
# mean density of the free core, and the rest of the core holds the glue logic, repair
# buffers and clock tree. A region beyond the limit is dropped.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - 4 * ($sram_width + $macro_keepout_side) * ($sram_height + $macro_keepout_pins)}]
set region_fill  [expr {min(0.7, max(0.5, 1.2 * $cell_area / $free_area))}]
set region_limit 0.85
set region_gap   10.0
set regions {}

# Channel logic along the pin edge of its SRAM
set south_inner [expr {$y0 + $sram_height + $macro_keepout_pins}]
set north_inner [expr {$y1 - $sram_height - $macro_keepout_pins}]
set mrc_depth 20.0
foreach channel {0 1 2 3} {
    set mrc_depth [expr {max($mrc_depth, [unit_area [list "u_mrc $channel"]] / $region_fill / $sram_width)}]
}
foreach {channel left bottom} [list 0 $x0 $south_inner 1 [expr {$x1 - $sram_width}] $south_inner \
                                    2 $x0 [expr {$north_inner - $mrc_depth}] \
                                    3 [expr {$x1 - $sram_width}] [expr {$north_inner - $mrc_depth}]] {
    lappend regions "mrc_$channel" [list "u_mrc $channel"] \
        [list $left $bottom [expr {$left + $sram_width}] [expr {$bottom + $mrc_depth}]]
}

# Code unit and output queue just north of the port stretch, code to the west
set stretch_left  [expr {$x0 + $sram_width + $macro_keepout_side}]
set stretch_right [expr {$x1 - $sram_width - $macro_keepout_side}]
set code_area [unit_area {u_code}]
set outq_area [unit_area {u_outq}]
set south_depth [expr {max(($code_area + $outq_area) / $region_fill / ($stretch_right - $stretch_left), 20.0)}]
set south_top [expr {$y0 + $south_depth}]
set split [expr {$stretch_left + ($stretch_right - $stretch_left) * ($code_area + 1.0) / ($code_area + $outq_area + 2.0)}]
lappend regions code {u_code} [list $stretch_left $y0 $split $south_top]
lappend regions outq {u_outq} [list $split $y0 $stretch_right $south_top]

# Combiner west and filter east of the die centre, in a box twice as wide as high, raised
# where the south region reaches the centre
set centre_area   [unit_area {u_combiner u_filter}]
set centre_height [expr {max(sqrt($centre_area / $region_fill / 2), 20.0)}]
set centre_width  [expr {2 * $centre_height}]
set centre_left   [expr {$middle_x - $centre_width / 2}]
set centre_right  [expr {$middle_x + $centre_width / 2}]
set centre_bottom [expr {max($middle_y - $centre_height / 2, $south_top + $region_gap)}]
set centre_top    [expr {$centre_bottom + $centre_height}]
set centre_split  [expr {$centre_left + $centre_width * ([unit_area {u_combiner}] + 1.0) / ($centre_area + 2.0)}]
lappend regions combiner {u_combiner} [list $centre_left $centre_bottom $centre_split $centre_top]
lappend regions filter   {u_filter}   [list $centre_split $centre_bottom $centre_right $centre_top]

# Fingers fill the bands west and east between the channel regions
set band_bottom [expr {max($south_inner + $mrc_depth, $south_top) + $region_gap}]
set band_top    [expr {$north_inner - $mrc_depth - $region_gap}]

# AXI slave against the west edge at mid-height, register master beside it
set west_area   [unit_area {u_axi u_regs}]
set west_height [expr {min(max(sqrt(2 * $west_area / $region_fill), 20.0), $band_top - $band_bottom)}]
set west_width  [expr {$west_area / $region_fill / $west_height + 1.0}]
set west_split  [expr {$x0 + $west_width * ([unit_area {u_axi}] + 1.0) / ($west_area + 2.0)}]
set west_bottom [expr {max($middle_y - $west_height / 2, $band_bottom)}]
set west_top    [expr {$west_bottom + $west_height}]
lappend regions axi  {u_axi}  [list $x0 $west_bottom $west_split $west_top]
lappend regions regs {u_regs} [list $west_split $west_bottom [expr {$x0 + $west_width}] $west_top]

# Lower finger indexes west, the rest east, in two rows a side. An odd finger out takes
# the whole height of the last column.
set fingers [lsort -integer [lmap key [dict keys $areas] { if {[lindex $key 0] eq "u_finger"} { lindex $key 1 } else continue }]]
set west_count [expr {([llength $fingers] + 1) / 2}]
set finger_height [expr {($band_top - $band_bottom) / 2}]
foreach {side list left right} [list west [lrange $fingers 0 [expr {$west_count - 1}]] \
                                         [expr {$x0 + $west_width + $region_gap}] [expr {$centre_left - $region_gap}] \
                                     east [lrange $fingers $west_count end] \
                                         [expr {$centre_right + $region_gap}] [expr {$x1 - $region_gap}]] {
    set count   [llength $list]
    set columns [expr {max(1, ($count + 1) / 2)}]
    set column_width [expr {($right - $left) / $columns}]
    set position 0
    foreach finger $list {
        set column [expr {$side eq "west" ? $position / 2 : $columns - 1 - $position / 2}]
        set left_edge [expr {$left + $column * $column_width}]
        if {$position == $count - 1 && $count % 2} {
            set bottom_edge $band_bottom
            set top_edge    $band_top
        } else {
            set bottom_edge [expr {$band_bottom + ($position % 2) * $finger_height}]
            set top_edge    [expr {$bottom_edge + $finger_height - $region_gap}]
        }
        lappend regions "finger_$finger" [list "u_finger $finger"] \
            [list $left_edge $bottom_edge [expr {$left_edge + $column_width - $region_gap}] $top_edge]
        incr position
    }
}

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The unit clock gates and the flops that register their enables sit together at the
# core centre, next to the root of the tree. Only the short stretch of tree up to them
# runs ungated; the long branches to the units lie behind the gates. Left in their
# units, the gates spread the ungated tree over the whole die, and in idle it drew
# two thirds of the block's power.
# The other flops on the root net go there too, so that no ungated branch has to reach
# a corner. The gated branches differ in depth, and the clock tree step evens them out
# below their gates, so that the stretch up to the gates carries no delay of its own. The axi_clk gates and flops stay beside the AXI slave at the west edge,
# where that clock enters.
set root_cells {}
set root_net [[$block findBTerm core_clk] getNet]
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        if {$inst ni $root_cells} { lappend root_cells $inst }
        continue
    }
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    lappend root_cells $inst
    set enable [scan_driver [[$inst findITerm GATE] getNet]]
    if {$enable ne "" && [[[$enable getInst] getMaster] isSequential] && [$enable getInst] ni $root_cells} {
        lappend root_cells [$enable getInst]
    }
}

# The logic that computes each enable is left out of the unit regions, so the placer can
# put it between its sources in the unit and its flop at the centre.
set free_names [dict create]
foreach inst $root_cells { dict set free_names [$inst getName] 1 }
set front [lmap inst $root_cells { if {[[$inst getMaster] isSequential]} { set inst } else continue }]
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [scan_driver $net]
            if {$driver eq ""} continue
            set source [$driver getInst]
            if {[dict exists $free_names [$source getName]] || [[$source getMaster] isSequential] \
                    || [[$source getMaster] isBlock]} continue
            dict set free_names [$source getName] 1
            lappend next $source
        }
    }
    set front $next
}
dict for {unit insts} $members {
    dict set members $unit [lmap inst $insts { if {[dict exists $free_names [$inst getName]]} continue; set inst }]
}
dict set members clock_root $root_cells
dict set areas clock_root [tcl::mathop::+ 0.0 {*}[lmap inst $root_cells {
    expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}
}]]
set root_height [expr {max(sqrt([unit_area {clock_root}] / 0.4 / 2.5), 20.0)}]
set root_bottom [expr {$centre_top + $region_gap}]
lappend regions clock_root {clock_root} \
    [list [expr {$middle_x - 1.25 * $root_height}] $root_bottom [expr {$middle_x + 1.25 * $root_height}] \
          [expr {$root_bottom + $root_height}]]

# Region boxes snap to sites and rows
set row_base  [$core yMin]
set report [open $build/place_regions.rpt w]
puts $report [format "%-12s %9s %9s %9s %9s %8s" region left bottom right top fill]
foreach {name units box} $regions {
    set insts {}
    foreach unit $units { if {[dict exists $members $unit]} { lappend insts {*}[dict get $members $unit] } }
    if {![llength $insts]} continue
    lassign $box left bottom right top
    set fill [expr {$right > $left && $top > $bottom ? [unit_area $units] / (($right - $left) * ($top - $bottom)) : 1e9}]
    puts $report [format "%-12s %9.1f %9.1f %9.1f %9.1f %8.2f" $name $left $bottom $right $top $fill]

    # A box that the other regions left too small for its unit places it freely
    if {$fill > $region_limit} {
        puts $report "$name left free: the box is too small for its cells"
        continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($left * $dbu / $site_step) * $site_step}] \
        [expr {$row_base + round(($bottom * $dbu - $row_base) / $row_step) * $row_step}] \
        [expr {round($right * $dbu / $site_step) * $site_step}] \
        [expr {$row_base + round(($top * $dbu - $row_base) / $row_step) * $row_step}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}
close $report

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

source flow/ties.tcl
tie_share_sram_pins $block $sram_tie_fanout

if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

puts "root clock gates and enable flops held at the centre: [llength $root_cells]"

scan_stitch_chains
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
# Repair also buffers scan_en, which case analysis holds at 0 in the functional mode
repair_design -case_ports
source flow/signal_trees.tcl
tree_rebuild $block {RESET_B} reset_tree
tree_rebuild $block {SCE} enable_tree
global_connect

# The long buses between the west registers, the south stretch, the fingers and the
# SRAM corners are wire-dominated, so setup is repaired at placement already.
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area                 >  $build/place.rpt
report_worst_slack -max -digits 3  >> $build/place.rpt
report_tns -digits 3               >> $build/place.rpt
report_checks -path_delay max -group_path_count 5 > $build/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

write_db  $build/place.odb
write_def $build/placed.def
