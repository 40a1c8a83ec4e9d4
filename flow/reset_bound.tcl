# ============================================================================
# reset_bound.tcl  The wire of core_rst_n into the core-side synchronizer
# ============================================================================
# core_rst_n clears u_core_reset_sync within one core_clk period of the axi_clk edge, its
# 4.0 ns input delay included (specification, section 22.4), which leaves about 1.05 ns
# from the west pin to the root region at 160 MHz. Setup repair does not work on recovery
# ends, so slew repair alone buffers that 1.2 mm wire, and it strung up to eight buffers
# along it, a buf_1 last, for 1.1 ns. Here the buffers behind the last branch towards the
# synchronizer are taken out and the wire gets buf_16 stages at even steps, which repair
# leaves as they are.

set reset_bound_step   400.0
set reset_bound_near   100.0
set reset_bound_master sg13g2_buf_16

proc reset_bound_is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc reset_bound_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "reset_bound: [$inst getName] has no output"
}

proc reset_bound_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc reset_bound_build {block} {
    set dbu [$block getDbUnitsPerMicron]

    # The synchronizer's reset pins, and their centre
    set sinks {}
    set stages {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_core_reset_sync\.stages} [$inst getName]]} continue
        lappend stages $inst
        lappend sinks [$inst findITerm RESET_B]
    }
    if {[llength $sinks] != 2} { error "reset_bound: expected 2 synchronizer stages, found [llength $sinks]" }
    set cx 0.0
    set cy 0.0
    foreach inst $stages {
        lassign [reset_bound_centre $inst] x y
        set cx [expr {$cx + $x / 2.0}]
        set cy [expr {$cy + $y / 2.0}]
    }
    set near [expr {$::reset_bound_near * $dbu}]

    # Back from the pins through buffers whose loads are the synchronizer, logic beside
    # it, or the buffers already taken, up to the last net that branches elsewhere
    set removed {}
    set taken [dict create]
    foreach iterm $sinks { dict set taken [$iterm getId] 1 }
    set net [[lindex $sinks 0] getNet]
    while {1} {
        set branch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [dict exists $taken [$iterm getId]]} continue
            set inst [$iterm getInst]
            lassign [reset_bound_centre $inst] x y
            if {![reset_bound_is_buffer $inst] && abs($x - $cx) + abs($y - $cy) < $near} {
                lappend sinks $iterm
                dict set taken [$iterm getId] 1
                continue
            }
            set branch 1
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$branch || $driver eq "" || ![reset_bound_is_buffer [$driver getInst]] \
                || [[$driver getInst] isDoNotTouch]} break
        set inst [$driver getInst]
        lappend removed $inst
        set input [$inst getFirstInput]
        dict set taken [$input getId] 1
        set net [$input getNet]
    }

    # The branch net keeps its driver; the taken buffers go
    foreach inst $removed {
        set output [[reset_bound_output $inst] getNet]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "reset_bound: the branch net [$net getName] has no cell driver" }
    lassign [reset_bound_centre [$driver getInst]] x0 y0

    # Stages at even steps from the driver towards the synchronizer, the last one driving
    # every sink
    set length [expr {(abs($cx - $x0) + abs($cy - $y0)) / $dbu}]
    set count  [expr {max(1, int(ceil($length / $::reset_bound_step)))}]
    set master [[ord::get_db] findMaster $::reset_bound_master]
    set source $net
    set outputs {}
    for {set index 0} {$index < $count} {incr index} {
        set name "reset_bound_$index"
        set inst [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        [$inst getFirstInput] connect $source
        [reset_bound_output $inst] connect $output
        set fraction [expr {($index + 0.5) / $count}]
        $inst setLocation [expr {round($x0 + ($cx - $x0) * $fraction)}] [expr {round($y0 + ($cy - $y0) * $fraction)}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend outputs $output
        set source $output
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $source
    }
    foreach output $outputs { $output setDoNotTouch 1 }
    puts [format "reset_bound: %d buffers taken out, %d %s stages over %.0f um from %s" \
              [llength $removed] $count $::reset_bound_master $length [[$driver getInst] getName]]
}
