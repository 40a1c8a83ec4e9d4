# ============================================================================
# floorplan.tcl  Outline, rows, macros, pins, scan cells and grid
# ============================================================================

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc

# The delay line that orders the AXI ready outputs after the request (rtl/rake_delay.sv)
# keeps its cells: repair would otherwise take them for buffers to size or remove.
set delay_lines [get_cells -quiet {u_axi.u_ready_cut.*}]
if {[llength $delay_lines] != 3} { error "expected the 3 cells of u_axi.u_ready_cut, found [llength $delay_lines]" }
set_dont_touch $delay_lines

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Standard-cell and SRAM area of the synthesized netlist, before scan and repair
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set site_width  [expr {double([$core_site getWidth]) / $dbu}]
set row_height  [expr {double([$core_site getHeight]) / $dbu}]

# The die is the 2:1 rectangle, and the core keeps the margins inside it:
# (aspect * H - 2 * margin_x) * (H - 2 * margin_y) = core area, solved for the die height H
set core_target [expr {($cell_area + $sram_area) / $utilization}]
set linear      [expr {2 * $core_margin_x + 2 * $aspect * $core_margin_y}]
set constant    [expr {4 * $core_margin_x * $core_margin_y - $core_target}]
set die_height  [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set die_width   [expr {round($aspect * $die_height / $site_width) * $site_width}]

# From RTL freeze on the outline stays as frozen, whatever the netlist's area
if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_height [expr {$die_height - 2 * $core_margin_y}]
}
set core_width  [expr {$die_width - 2 * $core_margin_x}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros, pins, scan cells and grid
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# Scan flops go in ahead of the grid, whose global connection then reaches their supply pins
scan_replace_flops

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set report [open $build/floorplan.rpt w]
puts $report [format "%-16s %12.2f" die_width_um   $die_width]
puts $report [format "%-16s %12.2f" die_height_um  $die_height]
puts $report [format "%-16s %12.2f" core_width_um  $core_width]
puts $report [format "%-16s %12.2f" core_height_um $core_height]
puts $report [format "%-16s %12.1f" cell_area_um2  $cell_area]
puts $report [format "%-16s %12.1f" sram_area_um2  $sram_area]
puts $report [format "%-16s %12.4f" utilization    [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
close $report

write_db  $build/floorplan.odb
write_def $build/floorplan.def
