# ============================================================================
# clock_root.tcl  Delay of the ungated clock root moved below the gates
# ============================================================================

# The tree builder balances the gated branches against the flops on the root by putting
# delay ahead of the shallow branches' gates, on the ungated root, where those buffers
# toggle in every cycle of an idle block. Their number varied from 17 to 34 between
# layouts with the same root sinks. Here the root is built again without regard to the
# delay behind the gates, each gated branch gets the delay it lacks right after its gate,
# where it toggles only with its unit, and the root flops share one short line of delay
# cells. The root itself is one buffer beside the clock pin, whose wire reaches one level
# of leaf buffers in the root region.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc root_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc root_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc root_is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc root_is_gate {inst} {
    regexp {gcp_} [[$inst getMaster] getName]
}

proc root_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

# Buffers of the ungated tree, and the gates and other sinks that hang on it
proc root_walk {net} {
    set buffers {}
    set gates   {}
    set sinks   {}
    set nets    [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[root_is_buffer $inst]} {
                    lappend buffers $inst
                    lappend next [root_output $inst]
                } elseif {[root_is_gate $inst]} {
                    lappend gates $inst
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return [list $buffers $gates $sinks]
}

# Register clock pins behind a gate, through buffers and nested gates
proc root_leaves {gate} {
    set pins {}
    set nets [list [root_output $gate]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[root_is_buffer $inst] || [root_is_gate $inst]} {
                    lappend next [root_output $inst]
                } else {
                    lappend pins $iterm
                }
            }
        }
        set nets $next
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Arrivals at the slow corner
# ----------------------------------------------------------------------------

proc root_sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midway between early and late arrival, so that the derates of both sides cancel
proc root_arrival {iterm} {
    set pin   [root_sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc root_mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set arrival [root_arrival $iterm]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

proc root_update {} {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A buffer is taken out by moving its loads to its input net
proc root_remove_buffer {block inst} {
    set input  [[$inst getFirstInput] getNet]
    set output [root_output $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A new cell between a driver and the given loads, placed at the loads' centre
proc root_insert {block master loads name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    set driver_net [[lindex $loads 0] getNet]
    [$inst getFirstInput] connect $driver_net
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Delay cells by the delay still missing, with a buffer last so that the edges at the
# loads stay sharp
proc root_delay_cell {missing first} {
    if {$first} {
        return [expr {$missing >= [lindex $::root_delay_cells end-1] ? $::root_pad_driver : ""}]
    }
    foreach {limit cell} $::root_delay_cells {
        if {$missing >= $limit} { return $cell }
    }
    return ""
}

# Pads the loads until their mean arrival reaches the target, and returns the number of
# cells added. Behind a gate the first cell is a buffer, so that the edges at the loads
# stay sharp.
proc root_pad {block loads target name {buffer_first 1}} {
    set added 0
    set current $loads
    while 1 {
        root_update
        set missing [expr {$target - [root_mean_arrival [root_pad_sinks $loads]]}]
        set cell [root_delay_cell $missing [expr {$buffer_first && $added == 0}]]
        if {$cell eq ""} break
        set inst [root_insert $block $cell $current "${name}_$added"]
        set current [list [$inst getFirstInput]]
        incr added
    }
    return $added
}

# Register pins that a padded load leads to
proc root_pad_sinks {loads} {
    set pins {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[root_is_gate $inst]} {
            lappend pins {*}[root_leaves $inst]
        } elseif {[root_is_buffer $inst]} {
            lappend pins {*}[root_leaves_of_net [root_output $inst]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc root_leaves_of_net {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[root_is_buffer $inst] || [root_is_gate $inst]} {
            lappend pins {*}[root_leaves_of_net [root_output $inst]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Root flops
# ----------------------------------------------------------------------------

# A buffer left without loads is removed, and so is the one before it if it is left so
proc root_prune {block inst} {
    while {[root_is_buffer $inst]} {
        set output [root_output $inst]
        if {[llength [root_loads $output]]} return
        set input [[$inst getFirstInput] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set driver [root_driver $input]
        if {$driver eq ""} return
        set inst [$driver getInst]
    }
}

# A leaf whose group spans more than root_wide_span of half perimeter takes the stronger
# buffer. The axi_clk root flops lie along the port edges, where a buf_2 leaf over eight
# of them reached 154 ps of clock slew at the typical corner, against the limit of 150.
proc root_leaf_master {group narrow} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $group {
        lassign [tree_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set name [expr {$span > $::root_wide_span ? $::root_wide_buffer : $narrow}]
    return [[ord::get_db] findMaster $name]
}

# The root flops share one small tree behind one top buffer, which later takes the line of
# delay cells that brings them to the target latency
proc root_flop_tree {block sinks tap name} {
    set top [odb::dbInst_create $block [[ord::get_db] findMaster $::root_pad_driver] "${name}_top"]
    set top_net [odb::dbNet_create $block "${name}_top_clk"]
    $top_net setSigType CLOCK
    [$top getFirstInput] connect $tap
    [$top findITerm X] connect $top_net
    foreach iterm $sinks { $iterm disconnect }

    # Leaf buffers in compact groups of the cluster size, as for the reset tree
    set groups 0
    foreach group [tree_groups $sinks $::cluster_size $::tree_leaf_span] {
        set leaf [odb::dbInst_create $block [root_leaf_master $group $::root_leaf_buffer] "${name}_leaf_$groups"]
        set leaf_net [odb::dbNet_create $block "${name}_leaf_${groups}_clk"]
        $leaf_net setSigType CLOCK
        [$leaf getFirstInput] connect $top_net
        [$leaf findITerm X] connect $leaf_net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm connect $leaf_net
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        incr groups
    }
    set box [[[lindex $sinks 0] getInst] getBBox]
    $top setLocation [$box xMin] [$box yMin]
    $top setPlacementStatus PLACED
    return $top
}

# ----------------------------------------------------------------------------
# Pin buffer and root leaves
# ----------------------------------------------------------------------------

# The clock pin drives one buffer beside it, just inside the core, so the pin's load is
# that buffer's input and the trunk to the root region is the block's own wire
proc root_pin_buffer {block port} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::root_pin_buffer] "${port}_pin_buffer"]
    set out   [odb::dbNet_create $block "${port}_pin_buffered"]
    $out setSigType CLOCK
    foreach iterm [root_loads $net] {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst getFirstInput] connect $net
    [$inst findITerm X] connect $out

    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set core   [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]

    # On the row and site nearest the pin, held there, so that legalization moves the
    # logic that crowds the pins (the AXI reset synchronizer and the ready delay line
    # stand there too) instead of the buffer
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
    }
    if {$best eq ""} { error "root_pin_buffer: no row beside the $port pin" }
    set box  [$best getBBox]
    set step [[$best getSite] getWidth]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $step) * $step}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

# The root's loads in the root region take leaf buffers in compact groups of the cluster
# size, each placed at its group's centre, all driven by the pin buffer
proc root_leaf_level {block net name} {
    set loads [root_loads $net]
    set leaves 0
    foreach group [tree_groups $loads $::cluster_size $::tree_leaf_span] {
        set leaf [odb::dbInst_create $block [root_leaf_master $group $::root_buffer] "${name}_$leaves"]
        set leaf_net [odb::dbNet_create $block "${name}_${leaves}_clk"]
        $leaf_net setSigType CLOCK
        set x 0
        set y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $leaf_net
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        [$leaf getFirstInput] connect $net
        [$leaf findITerm X] connect $leaf_net
        $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $leaf setPlacementStatus PLACED
        incr leaves
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Rebuild of one clock's root
# ----------------------------------------------------------------------------

proc root_rebuild {block port} {
    set net [[$block findBTerm $port] getNet]
    lassign [root_walk $net] buffers gates sinks
    puts "$port root before: [llength $buffers] buffers, [llength $gates] gates, [llength $sinks] other sinks"

    # Depth of each gated branch, from its gate to the mean of its registers
    root_update
    set depth [dict create]
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        dict set depth [$gate getName] [expr {[root_mean_arrival [root_leaves $gate]] - [root_arrival $clock_pin]}]
    }

    foreach inst $buffers { root_remove_buffer $block $inst }

    # Pin buffer, root flops behind their top buffer, then one level of leaves
    set pin_buffer [root_pin_buffer $block $port]
    set root_net   [root_output $pin_buffer]
    set top ""
    if {[llength $sinks]} {
        set top [root_flop_tree $block $sinks $root_net "clk_pad_${port}_root"]
    }
    set leaves [root_leaf_level $block $root_net "${port}_root_leaf"]
    root_update

    set target 0.0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set target [expr {max($target, [root_arrival $clock_pin] + [dict get $depth [$gate getName]])}]
    }
    puts [format "%s root rebuilt: pin buffer at (%.1f, %.1f) um, %d leaves, target latency %.3f ns" $port \
              [expr {[lindex [$pin_buffer getLocation] 0] / double([$block getDbUnitsPerMicron])}] \
              [expr {[lindex [$pin_buffer getLocation] 1] / double([$block getDbUnitsPerMicron])}] $leaves $target]

    # Each gated branch takes its missing delay behind its gate, the root flops ahead of
    # their top buffer
    set padded 0
    foreach gate $gates {
        set loads [root_loads [root_output $gate]]
        incr padded [root_pad $block $loads $target "clk_pad_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"]
    }
    if {$top ne ""} {
        incr padded [root_pad $block [list [$top getFirstInput]] $target "clk_pad_${port}_root" 0]
    }
    puts "$port: $padded delay cells and buffers below the gates and at the root flops"
}
