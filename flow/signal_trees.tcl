# ============================================================================
# signal_trees.tcl  Reset and scan enable nets built as fanout trees
# ============================================================================

# Every flop has a reset pin and a scan enable pin, so each of these nets reaches about
# 11,000 pins under a fanout limit of eight. Repair builds them from slew and load alone,
# which took about 2,900 buffers for the resets and 2,300 for scan_en where a tree of
# eight-pin clusters needs about 1,600 each. Here the pins are grouped by position into
# clusters of eight, level by level, each cluster behind one buffer at its centre.

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers and the inverter pairs that repair strings along such nets
proc tree_is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc tree_inverts {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc tree_output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc tree_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pins behind a net through buffers and inverters, which are removed on the way, each
# with the number of inverters before it, odd or even
proc tree_collect {block net pins {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_is_buffer $inst] && [dict exists $::tree_buffers [$inst getName]]} {
            set output [tree_output $inst]
            lappend found {*}[tree_collect $block $output $pins [expr {$inverted ^ [tree_inverts $inst]}]]
            $iterm disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {[[$iterm getMTerm] getName] in $pins} {
            $iterm disconnect
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# Buffers that lead only to the given pins, found from the pins upward
proc tree_mark_buffers {iterms} {
    set ::tree_buffers [dict create]
    set nets [lsort -unique [lmap iterm $iterms { [$iterm getNet] getName }]]
    set block [ord::get_db_block]
    while {[llength $nets]} {
        set next {}
        foreach name $nets {
            set net [$block findNet $name]
            set driver [tree_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {![tree_is_buffer $inst] || [dict exists $::tree_buffers [$inst getName]]} continue
            dict set ::tree_buffers [$inst getName] 1
            lappend next [[[$inst getFirstInput] getNet] getName]
        }
        set nets [lsort -unique $next]
    }

    # A buffer that also drives other loads stays, and so do those above it
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $::tree_buffers] {
            set inst [$block findInst $name]
            foreach iterm [[tree_output $inst] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $::tree_buffers [$load getName]]} continue
                if {[[$iterm getMTerm] getName] in $::tree_pins} continue
                dict unset ::tree_buffers $name
                set changed 1
                break
            }
        }
    }
}

# Groups of the fanout limit by recursive bisection: the points are split across the
# longer side of their box, into two parts whose sizes are multiples of the fanout, until
# a part fits one buffer and, where a span is given, lies within it. Each group is then
# a compact patch, however dense the flops.
proc tree_split {points fanout span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $fanout && max($width, $height) <= $span)} {
        return [list [lmap point $points { lindex $point 2 }]]
    }
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
    set first  [expr {$groups > 1 ? ($groups / 2) * $fanout : [llength $points] / 2}]
    concat [tree_split [lrange $points 0 [expr {$first - 1}]] $fanout $span] \
           [tree_split [lrange $points $first end] $fanout $span]
}

# The span is in microns; without one, groups may be as wide as the points lie
proc tree_groups {iterms fanout {span_um ""}} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {$span_um eq "" ? 1e12 : $span_um * $dbu}]
    tree_split [lmap iterm $iterms { concat [tree_centre $iterm] [list $iterm] }] $fanout $span
}

# A tree built again keeps the cells of the last build that still drive other loads, so
# a new cell takes the first name that is free
proc tree_free_name {block name} {
    set candidate $name
    set suffix 0
    while {[$block findInst $candidate] ne "NULL" || [$block findNet "${candidate}_net"] ne "NULL"} {
        set candidate "${name}_[incr suffix]"
    }
    return $candidate
}

# Builds the tree under the root net and returns the number of buffers
proc tree_build {block root pins name} {
    set loads [lmap iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pins} { set iterm } else continue
    }]
    set added 0
    set level 0
    while {[llength $loads] > $::tree_fanout} {
        set master [[ord::get_db] findMaster [lindex $::tree_cells [expr {min($level, [llength $::tree_cells] - 1)}]]]
        set inputs {}
        set span [expr {$level == 0 ? $::tree_leaf_span : ""}]
        foreach group [tree_groups $loads $::tree_fanout $span] {
            set buffer_name [tree_free_name $block "${name}_${level}_$added"]
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set net    [odb::dbNet_create $block "${buffer_name}_net"]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
                lassign [tree_centre $iterm] px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $root
            lappend inputs [$buffer findITerm A]
            incr added
        }
        set loads $inputs
        incr level
    }
    return $added
}

# Every net that drives the given pin of the flops, traced up through buffers, becomes
# one tree from its first cell that is not a buffer
proc tree_rebuild {block pins name} {
    set iterms {}
    foreach inst [$block getInsts] {
        foreach pin $pins {
            # Pins on dont_touch nets (the tied inputs of spare cells) stay as they are
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
                lappend iterms $iterm
            }
        }
    }
    set ::tree_pins $pins
    tree_mark_buffers $iterms

    # Roots: the nets above the marked buffers
    set roots {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        while 1 {
            set driver [tree_driver $net]
            if {$driver eq "" || ![dict exists $::tree_buffers [[$driver getInst] getName]]} break
            set net [[[$driver getInst] getFirstInput] getNet]
        }
        dict set roots [$net getName] 1
    }

    set total 0
    set index 0
    foreach root_name [dict keys $roots] {
        set root [$block findNet $root_name]
        set found [tree_collect $block $root $pins]
        set straight [lmap entry $found { if {[lindex $entry 1]} continue; lindex $entry 0 }]
        set inverted [lmap entry $found { if {![lindex $entry 1]} continue; lindex $entry 0 }]
        foreach iterm $straight { $iterm connect $root }
        incr total [tree_build $block $root $pins "${name}_$index"]

        # Pins that saw the root inverted get one inverter of their own
        if {[llength $inverted]} {
            set inverter_name [tree_free_name $block "${name}_${index}_invert"]
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_inverter] $inverter_name]
            set net      [odb::dbNet_create $block "${inverter_name}_net"]
            [$inverter getFirstInput] connect $root
            [tree_output_pin $inverter] connect $net
            lassign [tree_centre [lindex $inverted 0]] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            foreach iterm $inverted { $iterm connect $net }
            incr total [expr {1 + [tree_build $block $net $pins "${name}_${index}_inverted"]}]
        }
        incr index
    }
    puts "$name: [dict size $roots] nets, [llength $iterms] pins, $total buffers"
}
