# ============================================================================
# views.tcl  Abstract, timing model or constraints of the routed block
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set view  $::env(VIEW)
set views $build/views

set libraries(slow) $slow_libs
set libraries(fast) [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $kit/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]

# One corner a session. With several loaded, every model gets the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $libraries($corner) { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/route.odb

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model or constraints, on the built tree and extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

if {$view eq "lib"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} elseif {$view eq "sdc"} {
    write_sdc -map_hpins $views/${design}_$::env(MODE).sdc
} else {
    error "unknown view $view"
}
