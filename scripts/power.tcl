# ============================================================================
# power.tcl  Power of the block under one load
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set load     $::env(LOAD)
set activity $::env(ACTIVITY)
set from_ps  $::env(FROM_PS)
set report   $::env(REPORT)

# Power is taken at the typical corner (1.20 V, 25 C)
set typical_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $kit/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
foreach lib $typical_libs { read_liberty $lib }
# The placed database with estimated wires, or the routed one with its extracted SPEF
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/place.odb"}]
read_db $database
read_sdc $func_sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_extraction_rules_file $rc_rules
    estimate_parasitics -placement
}

# Activity of the netlist run from the given time on, with the testbench's instance of
# the block as scope. A net's signal is given to every pin on it, because the dump holds
# nets and ports.
read_vcd -nets -scope tb_td_rake/dut -begin_time $from_ps $activity

set stream [open $report w]
puts $stream "load $load"
puts $stream "activity $activity"
close $stream
report_activity_annotation >> $report
report_power -digits 6 >> $report
