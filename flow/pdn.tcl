# ============================================================================
# pdn.tcl  Power grid and its feed points
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each pair of Metal5 straps lies on a VDD rail and the VSS rail above it, so that the
# stacked vias from the rails to TopMetal1 never pass through a strap of the other net.
# VDD rails sit at odd row boundaries and VSS rails at even ones. The rails under the
# straps are joined to them, without which the grid builder finds the rails between
# Metal5 pairs unconnected (PDN-0179).
set metal5_vdd   $row_height
set metal5_space [expr {$row_height - $metal5_width}]
set top1_space   [expr {$top1_pitch / 2 - $top1_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_vdd -spacing $metal5_space
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 4}] -spacing $top1_space
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies run upright on Metal4, so the Metal5 straps across each SRAM pick them up.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_vdd -spacing $metal5_space
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The modem feeds the block where its horizontal TopMetal2 straps cross the TopMetal1
# straps. The crossings go to build/ for the sign-off configuration.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set feeds [open $build/power_sources.toml w]
puts $feeds "\[power\]"
foreach name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set points {}
    foreach x [lsort -real -unique $columns] {
        for {set y $top2_offset} {$y < double([$core yMax]) / $dbu} {set y [expr {$y + $top2_pitch}]} {
            if {$y > double([$core yMin]) / $dbu} { lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y] }
        }
    }
    puts $feeds "sources.$name = \[\n    [join $points ",\n    "]\n\]"
}
close $feeds
