# ============================================================================
# clock_report.tcl  Clock insertion delay and skew at one corner
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
set stage  $::env(STAGE)
set libraries(slow) $slow_libs
set libraries(fast) [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $kit/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]

# One corner a session, because a session with several mixes their latencies
foreach lib $libraries($corner) { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/$stage.odb
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Routed wires come from the extraction of the route step, placed ones are estimated
set_extraction_rules_file $rc_rules
if {$stage eq "route"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Latency of every register and SRAM clock pin
# ----------------------------------------------------------------------------

# The latency of a pin is taken midway between its early and late arrival, so that the
# 5% derates of both sides cancel. Clock gates are part of the tree, not its sinks.
set report [open $build/clock_${stage}_${corner}.rpt w]
puts $report [format "%-9s %-6s %7s %9s %9s %9s %9s  %s" clock kind sinks min_ns mean_ns max_ns skew_ns "earliest / latest sink"]

foreach clock {core_clk axi_clk} {
    set latency(flop)  {}
    set latency(sram)  {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_*lgcp_* $master]} continue
        set kind [expr {$master eq $sram ? "sram" : "flop"}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        lappend latency($kind) [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }

    foreach kind {flop sram} {
        set count [llength $latency($kind)]
        if {!$count} continue
        set sorted [lsort -real -index 0 $latency($kind)]
        set total 0.0
        foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
        set first [lindex $sorted 0]
        set last  [lindex $sorted end]
        puts $report [format "%-9s %-6s %7d %9.3f %9.3f %9.3f %9.3f  %s / %s" $clock $kind $count \
                          [lindex $first 0] [expr {$total / $count}] [lindex $last 0] \
                          [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
    }
}

# ----------------------------------------------------------------------------
# Ungated part of each tree
# ----------------------------------------------------------------------------

# Buffers and sinks ahead of every clock gate toggle in every cycle, idle or not
puts $report ""
puts $report [format "%-9s %9s %9s %9s" clock buffers gates flops]
set block [ord::get_db_block]
foreach clock {core_clk axi_clk} {
    set buffers 0
    set gates   0
    set flops   0
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_*lgcp_* [$master getName]]} {
                    incr gates
                } elseif {[$master isSequential] || [$master isBlock]} {
                    incr flops
                } else {
                    incr buffers
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    puts $report [format "%-9s %9d %9d %9d" $clock $buffers $gates $flops]
}
close $report
