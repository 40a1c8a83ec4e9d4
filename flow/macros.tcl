# ============================================================================
# macros.tcl  Deskew SRAMs in the four core corners
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]

# Channels 0 and 1 sit in the south corners, mirrored so that their pins face north,
# and channels 2 and 3 in the north corners with their pins facing south.
set corners {
    0 {west  south MX}
    1 {east  south MX}
    2 {west  north R0}
    3 {east  north R0}
}

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    if {![regexp {u_mrc(?:\\?\[|_)(\d+)} [$inst getName] -> channel] || ![dict exists $corners $channel]} {
        error "no channel index in SRAM instance [$inst getName]"
    }
    lassign [dict get $corners $channel] side edge orient

    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$side eq "west"  ? $x0 : $x1 - $width}]
    set y [expr {$edge eq "south" ? $y0 : $y1 - $height}]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed

    # Keep-outs on the two sides that face the core
    set pins [expr {round($macro_keepout_pins * $dbu)}]
    set gap  [expr {round($macro_keepout_side * $dbu)}]
    if {$edge eq "south"} {
        set band [list $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $pins}]]
    } else {
        set band [list $x [expr {$y - $pins}] [expr {$x + $width}] $y]
    }
    if {$side eq "west"} {
        set flank [list [expr {$x + $width}] $y [expr {$x + $width + $gap}] [expr {$y + $height}]]
    } else {
        set flank [list [expr {$x - $gap}] $y $x [expr {$y + $height}]]
    }
    foreach box [list $band $flank] {
        create_blockage -region [lmap value $box { expr {double($value) / $dbu} }]
    }
}
if {$placed != 4} {
    error "expected four $sram instances, found $placed"
}

cut_rows
