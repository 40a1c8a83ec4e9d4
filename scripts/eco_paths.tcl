# ============================================================================
# eco_paths.tcl  Slack of the paths that an ECO changed, one corner
# ============================================================================

source flow/settings.tcl

set corner   $::env(CORNER)
set database $::env(DATABASE)
set spef     $::env(SPEF)
set report   $::env(REPORT)

# One corner a session, as sign-off times it
if {$corner eq "slow"} { set libs $slow_libs } else { set libs $fast_libs }
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $database
read_spef $spef
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} { set func_sdc $::env(SDC) }
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# On-chip variation of 5%, as the specification's limits time it, with the common part of
# launch and capture clock paths counted once, as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_operating_conditions -analysis_type on_chip_variation

# Worst setup and hold through each end point, and the core-to-AXI response crossing. A
# later ECO names its own in a file of lines 'NAME END [START]'.
set points {
    {response_flag   {u_axi.error$_DFF_PP0_/D}                  {}}
    {read_data_8     {u_regs.acknowledge_rdata[8]$_DFFE_PP0P_/D} {}}
    {read_data_9     {u_regs.acknowledge_rdata[9]$_DFFE_PP0P_/D} {}}
    {acknowledge     {u_axi.error$_DFF_PP0_/D}                  {u_regs.acknowledge$_DFF_PP0_/CLK}}
}
if {[info exists ::env(POINTS)]} {
    set points {}
    set channel [open $::env(POINTS)]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name pin from
        lappend points [list $name $pin $from]
    }
    close $channel
}

# A name is a pin (with a slash), a clock (clock:NAME) or a port
proc pins_or_ports {name} {
    if {[string match clock:* $name]} { return [get_clocks [string range $name 6 end]] }
    if {[string first / $name] >= 0} { return [get_pins $name] }
    return [get_ports $name]
}

set channel [open $report w]
puts $channel "path\tcorner\tsetup_ns\thold_ns"
foreach point $points {
    lassign $point name pin from
    set slacks {}
    foreach kind {max min} {
        # An end of - leaves the paths free at that end, for a group of ports
        set options [list -path_delay $kind]
        if {$pin ne "-"} { lappend options -to [pins_or_ports $pin] }
        if {$from ne "" && $from ne "-"} { lappend options -from [pins_or_ports $from] }
        set path [lindex [find_timing_paths {*}$options] 0]
        if {$path eq "" && [info exists ::env(POINTS)]} {
            lappend slacks none
            continue
        }
        if {$path eq ""} { error "eco_paths: no path to $pin" }
        lappend slacks [format %.3f [get_property $path slack]]
    }
    puts $channel "$name\t$corner\t[join $slacks \t]"
}
close $channel
