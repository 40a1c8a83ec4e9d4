# ============================================================================
# views.tcl  Abstract, timing model or constraints of the routed block
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set view  $::env(VIEW)
set views $build/views

# One corner a session. With several loaded, every model gets the slow clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/route.odb

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    set path $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $path

    # The writer obstructs every layer in use, TopMetal1 too, where the obstruction would
    # cover the supply straps that the modem joins from TopMetal2. Only the signal layers
    # keep theirs.
    set stream [open $path]
    set lines [split [string trimright [read $stream] "\n"] "\n"]
    close $stream
    set kept {}
    set inside 0
    set dropped 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            OBS   { set inside 1 }
            END   { set inside 0; set dropped 0 }
            LAYER { if {$inside} { set dropped [expr {[lindex $words 1] ni $obstruction_layers}] } }
        }
        if {!$dropped} { lappend kept $line }
    }
    set stream [open $path w]
    puts $stream [join $kept "\n"]
    close $stream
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
