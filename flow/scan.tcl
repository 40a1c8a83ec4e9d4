# ============================================================================
# scan.tcl  Scan flop swap, chain stitching and lockup latches
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc scan_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc scan_is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [scan_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst getFirstInput] }
        set net [$next getNet]
    }
    return ""
}

proc scan_tied_high {net} {
    while {$net ne "NULL"} {
        set driver [scan_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq [lindex $::tie_high 0]} { return 1 }
        if {![scan_is_buffer $inst]} { return 0 }
        set net [[$inst getFirstInput] getNet]
    }
    return 0
}

proc scan_from_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [scan_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return 0
}

# Reset synchronizer stages: a first stage loads a constant 1 and is cleared straight from a
# reset port, and each later stage loads the one before under the same clear.
proc scan_reset_sync_flops {block flops} {
    set stages {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $flops} continue
        set clear [[$inst findITerm RESET_B] getNet]
        if {$clear eq "NULL" || ![scan_from_port $clear] || ![scan_tied_high [[$inst findITerm D] getNet]]} continue
        set stage $inst
        while {$stage ne ""} {
            lappend stages $stage
            set next ""
            set out [[$stage findITerm Q] getNet]
            if {$out eq "NULL"} break
            foreach load [scan_loads $out] {
                set other [$load getInst]
                if {[[$other getMaster] getName] in $flops && [[$load getMTerm] getName] eq "D" \
                        && [[$other findITerm RESET_B] getNet] eq $clear} {
                    set next $other
                }
            }
            set stage $next
        }
    }
    return $stages
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap, after the floorplan and before the grid
# ----------------------------------------------------------------------------

proc scan_replace_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set twins [dict create {*}$::scan_twins]
    set keep  [scan_reset_sync_flops $block [dict keys $twins]]
    set enable [scan_port_net $block scan_en]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master] || $inst in $keep} continue
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan_swap"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
        }
        [$scan findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped, [llength $keep] reset synchronizer flops kept"
    foreach inst $keep { puts "scan: kept [$inst getName]" }
}

# ----------------------------------------------------------------------------
# Stitch, after global placement
# ----------------------------------------------------------------------------

# Chains are bands of equal flop count from south to north. Each runs east along the
# lower half of its band and back west along the upper half, so both ends lie near the
# west edge, where the scan ports are.
proc scan_stitch_chains {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set scan_masters [dict values [dict create {*}$::scan_twins]]

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set box [$inst getBBox]
        set out [[$inst findITerm Q] getNet]
        if {$out eq "NULL"} {
            set out [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $out
        }
        # A flop that feeds one D pin alone may be a synchronizer stage, and must not end a chain
        set loads [scan_loads $out]
        set lone [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" \
                        && [[[[lindex $loads 0] getInst] getMaster] getName] in $scan_masters}]
        set clock [[$inst findITerm CLK] getNet]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                           [expr {([$box yMin] + [$box yMax]) / 2}] [scan_clock_root $clock] $lone]
    }

    set count [llength $flops]
    set chains $::scan_chains
    set flops [lsort -integer -index 2 $flops]
    set tie_master    [$db findMaster [lindex $::tie_high 0]]
    set lockup_master [$db findMaster $::lockup_cell]
    set report [open $::build/scan_chains.rpt w]
    puts $report [format "%-6s %8s %8s  %-40s %s" chain flops lockups first last]

    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$count / $chains + ($chain < $count % $chains)}]
        set band [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        # Out along the lower half and back along the upper half
        set half [expr {$length / 2}]
        set path [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
                         [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        # One run per clock domain, so that a chain changes clock at most once. A run
        # ends neither the chain nor at a lockup latch on a flop that may be a
        # synchronizer stage, whose output must reach one flop alone.
        set domains {}
        foreach flop $path { if {[lindex $flop 3] ni $domains} { lappend domains [lindex $flop 3] } }
        set ordered {}
        foreach domain $domains {
            set run {}
            foreach flop $path { if {[lindex $flop 3] eq $domain} { lappend run $flop } }
            if {[lindex $run end 4]} {
                for {set index [expr {[llength $run] - 2}]} {$index >= 0} {incr index -1} {
                    if {![lindex $run $index 4]} break
                }
                if {$index < 0} { error "scan chain $chain has a clock run of synchronizer-like flops only" }
                set run [concat [lreplace $run $index $index] [list [lindex $run $index]]]
            }
            lappend ordered {*}$run
        }

        # Wire the chain, with a lockup latch where the clock changes
        set previous ""
        set signal [scan_port_net $block "scan_in\[$chain\]"]
        set lockups 0
        foreach flop $ordered {
            lassign $flop inst x y domain
            if {$previous ne "" && [lindex $previous 3] ne $domain} {
                set name "scan_lockup_${chain}_$lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
                set high  [odb::dbNet_create $block "${name}_high"]
                set out   [odb::dbNet_create $block "${name}_q"]
                [$tie findITerm [lindex $::tie_high 1]] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $signal
                [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
                [$latch findITerm Q] connect $out
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                set signal $out
                incr lockups
            }
            [$inst findITerm SCD] connect $signal
            set signal [[$inst findITerm Q] getNet]
            set previous $flop
        }

        # The last Q drives scan_out in place of the RTL's constant, through an AND with
        # test_mode. The gate holds scan_out low in functional mode as the RTL does, because the
        # last flop may be unknown after reset (an SRAM capture register, for one).
        set x [lindex $ordered end 1]
        set y [lindex $ordered end 2]
        set gate  [odb::dbInst_create $block [$db findMaster $::scan_out_gate] "scan_out_gate_$chain"]
        set gated [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
        [$gate findITerm A] connect $signal
        [$gate findITerm B] connect [scan_port_net $block test_mode]
        [$gate findITerm X] connect $gated
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        # A buffer drives the port, because the port buffering of the later stages skips
        # an output that case analysis holds constant.
        set buffer [odb::dbInst_create $block [$db findMaster $::scan_out_buffer] "scan_out_buffer_$chain"]
        set driven [odb::dbNet_create $block "scan_out_buffer_${chain}_x"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $driven
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $driven
        if {$old ne "NULL"} { scan_remove_dead $block $old }

        puts $report [format "%-6d %8d %8d  %-40s %s" $chain [llength $ordered] $lockups \
                          [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
    }
    close $report
    puts "scan: $count flops stitched into $chains chains"
}

# Remove a net that nothing reads any more, with the buffers and ties that drove it
proc scan_remove_dead {block net} {
    if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} return
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$upstream ne "NULL"} { scan_remove_dead $block $upstream }
}
