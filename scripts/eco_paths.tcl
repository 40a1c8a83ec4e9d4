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
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# On-chip variation of 5%, as the specification's limits time it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Worst setup and hold through each end point, and the core-to-AXI response crossing
set points {
    {response_flag   {u_axi.error$_DFF_PP0_/D}                  {}}
    {read_data_8     {u_regs.acknowledge_rdata[8]$_DFFE_PP0P_/D} {}}
    {read_data_9     {u_regs.acknowledge_rdata[9]$_DFFE_PP0P_/D} {}}
    {acknowledge     {u_axi.error$_DFF_PP0_/D}                  {u_regs.acknowledge$_DFF_PP0_/CLK}}
}

set channel [open $report w]
puts $channel "path\tcorner\tsetup_ns\thold_ns"
foreach point $points {
    lassign $point name pin from
    set slacks {}
    foreach kind {max min} {
        set options [list -to [get_pins $pin] -path_delay $kind]
        if {$from ne ""} { lappend options -from [get_pins $from] }
        set path [lindex [find_timing_paths {*}$options] 0]
        if {$path eq ""} { error "eco_paths: no path to $pin" }
        lappend slacks [format %.3f [get_property $path slack]]
    }
    puts $channel "$name\t$corner\t[join $slacks \t]"
}
close $channel
