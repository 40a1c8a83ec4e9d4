# ============================================================================
# place_checks.tcl  Constraint, placement, macro and supply checks
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set mode $::env(MODE)
set log  $::env(REPORT)

foreach lib $slow_libs { read_liberty $lib }
read_db $build/place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each section begins with a marker, so that a missing section shows in the log
puts "=== read_sdc $mode"
read_sdc constraints/${design}_$mode.sdc

puts "=== check_setup $mode"
check_setup -verbose > $log
set stream [open $log]
set warnings [read $stream]
close $stream
puts -nonewline $warnings

# An endpoint that a set_max_delay alone bounds counts as unconstrained in check_setup,
# so each one listed is looked up for a finite slack.
puts "=== endpoints $mode"
set listed {}
set inside 0
foreach line [split $warnings "\n"] {
    if {[regexp {unconstrained endpoints} $line]} { set inside 1; continue }
    if {$inside && [regexp {^\s+(\S+)$} $line -> pin]} { lappend listed $pin; continue }
    set inside 0
}
foreach pin $listed {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
        puts "unconstrained: $pin"
    } else {
        puts "bounded by a path delay: $pin slack $slack"
    }
}
puts "endpoints listed [llength $listed]"

if {$mode ne "func"} {
    puts "=== end"
    exit
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

puts "=== check_placement"
if {[catch {check_placement -verbose} message]} {
    puts "placement failed: $message"
} else {
    puts "placement legal"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

puts "=== macros"
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "orientation [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults "overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set where [format "%.2f %.2f %s" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
    if {[llength $faults]} {
        puts "illegal macro: $name at $where: [join $faults {, }]"
    } else {
        puts "macro legal: $name at $where"
    }
}
puts "macros [llength $boxes]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

puts "=== supply pins"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open < 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            incr open
        }
    }
}
puts "unconnected supply pins $open"

foreach net {VDD VSS} {
    puts "=== check_power_grid $net"
    if {[catch {check_power_grid -net $net} message]} {
        puts "power grid failed: $net $message"
    } else {
        puts "power grid connected: $net"
    }
}

puts "=== end"
