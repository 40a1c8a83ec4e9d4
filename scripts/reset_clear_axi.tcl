# ============================================================================
# reset_clear_axi.tcl  Clear of the register acknowledge by core_rst_n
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
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------------
# Clear path
# ----------------------------------------------------------------------------

# core_rst_n clears the core-side synchronizer at once, and its output clears acknowledge
# and acknowledge_rdata. Timing leaves these reset-to-output arcs out by default, so they
# are turned on in this session alone. The AXI registers that sample the two must see
# the cleared values by the first axi_clk edge after the fall (setup) and must not see
# them at the edge from which core_rst_n falls (hold). Both are the ordinary single-cycle
# checks of an axi_clk input, so no exception is added.
set sta_preset_clear_arcs_enabled 1

set sync_resets [get_pins -quiet {u_core_reset_sync.stages*/RESET_B}]
set acknowledge_cells [get_cells -quiet {u_regs.acknowledge*}]
set acknowledge_resets [get_pins -quiet -of_objects $acknowledge_cells -filter "name == RESET_B"]
if {[llength $sync_resets] == 0 || [llength $acknowledge_resets] == 0} {
    error "reset_clear_axi: no clear pins on the core-side synchronizer or the acknowledge flops"
}

# End points: every AXI-side register input that the acknowledge flops reach. Scan data
# inputs are left out, because functional mode holds scan_en at 0.
set acknowledge_outputs [get_pins -of_objects $acknowledge_cells -filter "direction == output"]
set end_points {}
foreach pin [get_fanout -from $acknowledge_outputs -endpoints_only] {
    set name [get_full_name $pin]
    if {[string match {u_axi.*} $name] && ![string match {*/SC[DE]} $name]} { lappend end_points $pin }
}
if {[llength $end_points] == 0} { error "reset_clear_axi: the acknowledge flops reach no AXI-side register" }

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "corner\tcheck\tend_points\tworst_end_point\tarrival_ns\tslack_ns"

foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports core_rst_n] -through $sync_resets -through $acknowledge_resets \
                   -to $end_points -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "reset_clear_axi: no $check path from core_rst_n through both clears" }

    # An exception on core_rst_n or the synchronizer can drop some end points silently,
    # so every end point found in the netlist must have its own timed path.
    set timed {}
    foreach path $paths { lappend timed [get_full_name [get_property $path endpoint]] }
    foreach pin $end_points {
        set name [get_full_name $pin]
        if {[lsearch -exact $timed $name] < 0} { error "reset_clear_axi: $name has no timed $check path through both clears" }
    }

    set worst [lindex $paths 0]
    puts $channel [format "%s\t%s\t%d\t%s\t%.3f\t%.3f" $corner $check [llength $timed] \
                      [get_full_name [get_property $worst endpoint]] [get_property $worst arrival] [get_property $worst slack]]
    report_checks -from [get_ports core_rst_n] -through $sync_resets -through $acknowledge_resets \
        -to $end_points -path_delay $delay -digits 3
}

close $channel
