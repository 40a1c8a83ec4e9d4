# ============================================================================
# place.tcl  Global placement, scan stitching, repair and legalization
# ============================================================================

source flow/settings.tcl
source flow/regions.tcl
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
# only, so the logic with made-up names takes its unit from the named cells around it.
proc unit_of_name {name} {
    # The AXI reset synchronizer's output cuts the AXI readies and reaches the request,
    # and the fall's way to the request must stay short, so it stands in the AXI region.
    if {[regexp {^u_axi_reset_sync[./]} $name]} {
        return u_axi
    }
    if {[regexp {^(u_[a-z]+)(?:\\?\[(\d+)\\?\]|_(\d+))?[./]} $name -> unit index other]} {
        return [string trim "$unit $index$other"]
    }
    return ""
}

# The unit that reaches each unnamed cell through logic alone, from the given cells,
# forward to the loads or back to the drivers, or mixed once two units do
proc unit_reach {starts direction named} {
    set reach [dict create]
    set front $starts
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry inst unit
            set cells {}
            foreach iterm [$inst getITerms] {
                if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {$direction eq "forward" && [$iterm isOutputSignal]} {
                    foreach load [scan_loads $net] { lappend cells [$load getInst] }
                } elseif {$direction eq "back" && [$iterm isInputSignal]} {
                    set driver [scan_driver $net]
                    if {$driver ne ""} { lappend cells [$driver getInst] }
                }
            }
            foreach cell $cells {
                set master [$cell getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $named $cell]} continue
                set old [expr {[dict exists $reach $cell] ? [dict get $reach $cell] : ""}]
                set new [expr {$old eq "" ? $unit : ($old eq $unit ? $old : "mixed")}]
                if {$new eq $old} continue
                dict set reach $cell $new
                lappend next [list $cell $new]
            }
        }
        set front $next
    }
    return $reach
}

set named [dict create]
set sources {}
foreach inst [$block getInsts] {
    set unit [unit_of_name [$inst getName]]
    if {$unit eq ""} continue
    set master [$inst getMaster]
    if {![$master isBlock]} { dict set named $inst $unit }
    if {[$master isSequential] || [$master isBlock]} { lappend sources [list $inst $unit] }
}
set sink   [unit_reach [lmap {inst unit} $named { list $inst $unit }] back $named]
set origin [unit_reach $sources forward $named]

# Logic that feeds one unit belongs to it. Logic that feeds several (a broadcast) goes
# with the unit that drives it, and logic between several units on both sides is placed
# freely between them.
set label $named
dict for {inst unit} $sink {
    if {$unit ne "mixed"} {
        dict set label $inst $unit
    } elseif {[dict exists $origin $inst] && [dict get $origin $inst] ne "mixed"} {
        dict set label $inst [dict get $origin $inst]
    }
}

# Logic that one unit drives and another reads may be the first unit's output logic
# rather than the second's input logic. It moves to its source only where that side is
# the narrower cut: for each pair of source and sink unit, the nets that leave the logic
# against the nets that enter it. A finger's job word multiplexer narrows 240 slot bits
# to 48 and moves to the finger, while the register decode of a finger's write enables
# widens and stays there.
set pairs [dict create]
dict for {inst unit} $origin {
    if {$unit eq "mixed" || ![dict exists $sink $inst] || [dict get $sink $inst] in [list mixed $unit]} continue
    dict lappend pairs [list $unit [dict get $sink $inst]] $inst
}
set moved 0
dict for {pair insts} $pairs {
    set inside [dict create]
    foreach inst $insts { dict set inside $inst 1 }
    set entering [dict create]
    set leaving  [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isInputSignal]} {
                set driver [scan_driver $net]
                if {$driver ne "" && ![dict exists $inside [$driver getInst]]} { dict set entering $net 1 }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [scan_loads $net] {
                    if {![dict exists $inside [$load getInst]]} { dict set leaving $net 1; break }
                }
            }
        }
    }
    if {[dict size $leaving] < [dict size $entering]} {
        foreach inst $insts { dict set label $inst [lindex $pair 0] }
        incr moved [llength $insts]
    }
}
set free [expr {[llength [$block getInsts]] - [dict size $label]}]
puts "unit logic: $moved cells moved to their source unit, $free cells placed freely"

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

# Every unit gets a region of its own, sized from the unit's cell area at the fill of the
# flow settings. Legalization keeps other cells out of a region, so the repair buffers,
# the trees and the spare cells that stand inside one join it later (flow/regions.tcl).
set regions {}

# Channel logic along the pin edge of its SRAM
set south_inner [expr {$y0 + $sram_height + $macro_keepout_pins}]
set north_inner [expr {$y1 - $sram_height - $macro_keepout_pins}]
set mrc_depth 0.0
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
set south_top [expr {$y0 + ($code_area + $outq_area) / $region_fill / ($stretch_right - $stretch_left)}]
set split [expr {$stretch_left + ($stretch_right - $stretch_left) * $code_area / ($code_area + $outq_area)}]
lappend regions code {u_code} [list $stretch_left $y0 $split $south_top]
lappend regions outq {u_outq} [list $split $y0 $stretch_right $south_top]

# The finger band spans the core between the two rows of channel regions
set band_bottom [expr {max($south_inner + $mrc_depth, $south_top) + $region_gap}]
set band_top    [expr {$north_inner - $mrc_depth - $region_gap}]
set band_height [expr {$band_top - $band_bottom}]

# AXI slave against the west edge, beside its pins, and the register block beside it,
# both of the band's height
set axi_width  [expr {[unit_area {u_axi}] / $region_fill / $band_height}]
set regs_width [expr {[unit_area {u_regs}] / $region_fill / $band_height}]
set regs_right [expr {$x0 + $axi_width + $regs_width}]

# The combiner is a column between the fingers, from the code unit up to the top of the
# band, so that the symbol slots of every finger reach it from the side. Fingers are
# identical columns of the band's height, lower indexes west, half on each side of the
# combiner. The row of fingers and combiner is centred between the register block and
# the east edge of the core.
set fingers [lsort -integer [lmap key [dict keys $areas] { if {[lindex $key 0] eq "u_finger"} { lindex $key 1 } else continue }]]
set finger_area 0.0
foreach finger $fingers {
    set finger_area [expr {max($finger_area, [unit_area [list "u_finger $finger"]])}]
}
set site_width   [expr {double($site_step) / $dbu}]
set finger_width [expr {ceil($finger_area / $region_fill / $band_height / $site_width) * $site_width}]
set west_count   [expr {([llength $fingers] + 1) / 2}]

set combiner_bottom [expr {$south_top + $region_gap}]
set combiner_width  [expr {[unit_area {u_combiner}] / $region_fill / ($band_top - $combiner_bottom)}]
set row_width [expr {[llength $fingers] * ($finger_width + $region_gap) + $combiner_width}]
set row_space [expr {$x1 - $regs_right - $region_gap}]
if {$row_width > $row_space} {
    error "fingers and combiner need [format %.1f $row_width] um of the [format %.1f $row_space] um east of the register block"
}
set combiner_left  [expr {$regs_right + $region_gap + ($row_space - $row_width) / 2 + $west_count * ($finger_width + $region_gap)}]
set combiner_right [expr {$combiner_left + $combiner_width}]
if {$combiner_left < $stretch_left || $combiner_right > $stretch_right} {
    error "the combiner column leaves the stretch between the lower SRAMs"
}
lappend regions combiner {u_combiner} [list $combiner_left $combiner_bottom $combiner_right $band_top]

set position 0
foreach finger $fingers {
    if {$position < $west_count} {
        set left [expr {$combiner_left - ($west_count - $position) * ($finger_width + $region_gap)}]
    } else {
        set left [expr {$combiner_right + $region_gap + ($position - $west_count) * ($finger_width + $region_gap)}]
    }
    lappend regions "finger_$finger" [list "u_finger $finger"] \
        [list $left $band_bottom [expr {$left + $finger_width}] $band_top]
    incr position
}

# Pilot filter between the upper SRAMs, centred over the combiner
set north_bottom [expr {$band_top + $region_gap}]
set filter_width [expr {[unit_area {u_filter}] / $region_fill / ($y1 - $north_bottom)}]
set filter_left  [expr {($combiner_left + $combiner_right - $filter_width) / 2}]
if {$filter_left < $stretch_left || $filter_left + $filter_width > $stretch_right} {
    error "the filter leaves the stretch between the upper SRAMs"
}
lappend regions filter {u_filter} [list $filter_left $north_bottom [expr {$filter_left + $filter_width}] $y1]

lappend regions axi  {u_axi}  [list $x0 $band_bottom [expr {$x0 + $axi_width}] $band_top]
lappend regions regs {u_regs} [list [expr {$x0 + $axi_width}] $band_bottom $regs_right $band_top]

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The unit clock gates and the flops that register their enables sit together in the
# root region, next to the root of the tree. Only the short stretch of tree up to them
# runs ungated, and the long branches to the units lie behind the gates. Left in their
# units, the gates spread the ungated tree over the whole die, and in idle it drew two
# thirds of the block's power. The other flops on the root net go there too, so that no
# ungated branch has to reach a corner. The gated branches differ in depth, and the
# clock tree step evens them out below their gates, so that the stretch up to the gates
# carries no delay of its own. The axi_clk gates and flops stay beside the AXI slave at
# the west edge, where that clock enters.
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
# put it between its sources in the unit and its flop in the root region.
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
# The root region fills the channel between the code unit and the finger band, west of
# the combiner column
set root_bottom [expr {$south_top + $region_gap}]
set root_top    [expr {$band_bottom - $region_gap}]
if {$root_top - $root_bottom < 20.0} {
    error "the channel south of the finger band is [format %.1f [expr {$root_top - $root_bottom}]] um high, too low for the root region"
}
set root_width [expr {[unit_area {clock_root}] / $root_fill / ($root_top - $root_bottom)}]
lappend regions clock_root {clock_root} \
    [list [expr {$combiner_left - $region_gap - $root_width}] $root_bottom [expr {$combiner_left - $region_gap}] $root_top]

# Region boxes snap to sites and rows. The left and bottom edges are snapped and the size
# is kept in whole sites and rows, so that the finger regions stay identical.
set row_base [$core yMin]
set report [open $build/place_regions.rpt w]
puts $report [format "%-12s %9s %9s %9s %9s %10s %10s %6s" region left bottom right top area_um2 cells_um2 fill]
foreach {name units box} $regions {
    # From the outline's freeze on, each region keeps its box, whatever the unit's area
    if {[info exists frozen_regions]} {
        if {![dict exists $frozen_regions $name]} { error "region $name has no frozen box" }
        set box [dict get $frozen_regions $name]
    }
    set insts {}
    foreach unit $units { if {[dict exists $members $unit]} { lappend insts {*}[dict get $members $unit] } }
    if {![llength $insts]} {
        error "region $name: no cells of [join $units {, }] found"
    }
    lassign $box left bottom right top
    set left   [expr {round($left * $dbu / $site_step) * $site_step}]
    set bottom [expr {$row_base + round(($bottom * $dbu - $row_base) / $row_step) * $row_step}]
    set right  [expr {$left + round(($right - [lindex $box 0]) * $dbu / $site_step) * $site_step}]
    set top    [expr {$bottom + round(($top - [lindex $box 1]) * $dbu / $row_step) * $row_step}]
    set right  [expr {min($right, [$core xMax])}]
    set top    [expr {min($top, [$core yMax])}]
    set box_area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
    set fill [expr {$box_area > 0 ? [unit_area $units] / $box_area : 1e9}]
    puts $report [format "%-12s %9.2f %9.2f %9.2f %9.2f %10.0f %10.0f %6.3f" $name \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
        [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] $box_area [unit_area $units] $fill]

    # Every unit holds its region, so a box that the floorplan left too small stops the flow
    if {$fill > $region_limit} {
        close $report
        error "region $name is filled to [format %.2f $fill], above the limit of $region_limit"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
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

puts "root clock gates and enable flops held in the root region: [llength $root_cells]"

scan_stitch_chains

# Spares after the chains, so that the spare flops stay out of them
source flow/spares.tcl
spare_create $block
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
region_join $block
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
