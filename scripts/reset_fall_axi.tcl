# ============================================================================
# reset_fall_axi.tcl  Fall of axi_rst_n at the AXI request and the ready outputs
# ============================================================================
#
# The request takes a transfer only at an edge at which the port shows its ready
# (td_rake Interface Specification, section 9). Both follow axi_reset_n, which falls
# with axi_rst_n through the clear of u_axi_reset_sync. With the fall placed at the
# axi_clk edge at the registers' mean clock arrival (the reference of every AXI budget),
# one session a corner gives:
#
#   lead     how long before an edge the fall must come for the request to see it at that
#            edge: the negated slack of a same-edge setup check from axi_rst_n to the
#            request's input, with the setup uncertainty
#   ready    the earliest and the latest fall of a ready output after the fall of
#            axi_rst_n (s_axi_awready, s_axi_wready, s_axi_arready)
#   order    earliest ready - lead: a ready that the port no longer shows at an edge was
#            already seen by the request at that edge, so the request takes no transfer
#            that the port did not show
#   payload  the payload is loaded at the edge at which the ready rises, a period before
#            the request can take it. A master that changes its outputs at the fall or
#            later reaches the loaded payload only if the fall came before that edge, by
#            less than the worst hold slack of the AXI inputs at the payload (0 ns minimum
#            input delay); payload = period - lead + that slack is how much later than
#            needed the request sees such a fall
#
# order and payload must not be negative, and lead must not exceed the figure of the
# td_rake Interface Specification, section 9 (LEAD_LIMIT_NS).

source flow/settings.tcl

set corner   $::env(CORNER)
set database $::env(DATABASE)
set spef     $::env(SPEF)
set report   $::env(REPORT)
set lead_limit $::env(LEAD_LIMIT_NS)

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

# The fall passes the synchronizer's clear-to-output arc, which timing leaves out by
# default, so it is turned on in this session alone.
set sta_preset_clear_arcs_enabled 1

proc fail {text} {
    puts "reset_fall_axi: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# End points
# ----------------------------------------------------------------------------

set sync_resets [get_pins -quiet {u_axi_reset_sync.stages*/RESET_B}]
set request_cells [get_cells -quiet {u_axi.request$_*}]
if {[llength $request_cells] != 1} { fail "expected one request flop, found [llength $request_cells]" }
set request_data [get_pins -of_objects $request_cells -filter "name == D"]
set readies [get_ports {s_axi_awready s_axi_wready s_axi_arready}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
if {[llength $sync_resets] == 0} { fail "no clear pins on u_axi_reset_sync" }
if {[llength $request_data] != 1} { fail "the request flop has no D pin" }
if {[llength $readies] != 3} { fail "ready outputs missing" }

# ----------------------------------------------------------------------------
# The fall at the reference edge
# ----------------------------------------------------------------------------

# The constraints bound axi_rst_n with a maximum delay and take it out of hold; here it
# is an input that falls at the reference edge, with both checks on the same edge.
unset_path_exceptions -from [get_ports axi_rst_n]
unset_path_exceptions -hold -from [get_ports axi_rst_n]
set_input_delay 0.0 {*}$axi_reference [get_ports axi_rst_n]
set_multicycle_path 0 -setup -from [get_ports axi_rst_n] -to $request_data

set lead_paths [find_timing_paths -from [get_ports axi_rst_n] -through $sync_resets -to $request_data \
                    -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $lead_paths] == 0} { fail "no path from axi_rst_n through the clear to the request" }
set lead [expr {-[get_property [lindex $lead_paths 0] slack]}]

# Delay from the fall at the port to a path's end, from the arrivals of its first and
# last points
proc fall_delay {path} {
    set points [get_property $path points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

set ready_min 1e9
set ready_max -1e9
set ready_port ""
foreach delay {min max} {
    set ready_paths [find_timing_paths -from [get_ports axi_rst_n] -through $sync_resets -to $readies \
                         -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -unconstrained]
    if {[llength $ready_paths] != 3} { fail "[llength $ready_paths] of 3 ready outputs have a $delay path from the clear" }
    foreach path $ready_paths {
        set value [fall_delay $path]
        if {$delay eq "min" && $value < $ready_min} {
            set ready_min $value
            set ready_port [get_full_name [get_property $path endpoint]]
        }
        if {$delay eq "max" && $value > $ready_max} { set ready_max $value }
    }
}
set axi_period [get_property [get_clocks axi_clk] period]

# ----------------------------------------------------------------------------
# The master's outputs at the payload
# ----------------------------------------------------------------------------

# request_write loads from the ready's own enable alone, so 43 of the 44 payload inputs
# sample the master.
set payload_cells [get_cells -quiet {u_axi.request_write$_* u_axi.request_address* u_axi.request_wdata* u_axi.strobe_full$_*}]
set payload_data [get_pins -quiet -of_objects $payload_cells -filter "name == D"]
if {[llength $payload_data] != 44} { fail "expected 44 payload inputs, found [llength $payload_data]" }
set sample_paths [find_timing_paths -from $axi_inputs -to $payload_data \
                      -path_delay min -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set sampled {}
foreach path $sample_paths { lappend sampled [get_full_name [get_property $path endpoint]] }
foreach pin $payload_data {
    set name [get_full_name $pin]
    if {[string match {u_axi.request_write*} $name]} continue
    if {[lsearch -exact $sampled $name] < 0} { fail "$name has no timed path from the AXI inputs" }
}
set sample_slack [get_property [lindex $sample_paths 0] slack]
set sample_pin [get_full_name [get_property [lindex $sample_paths 0] endpoint]]

set order   [expr {$ready_min - $lead}]
set payload [expr {$axi_period - $lead + $sample_slack}]

set channel [open $report w]
puts $channel "corner\tlead_ns\tlead_limit_ns\tready_min_ns\tready_max_ns\torder_ns\tpayload_ns\tready_port\tpayload_pin"
puts $channel [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" $corner $lead $lead_limit $ready_min $ready_max \
                   $order $payload $ready_port $sample_pin]
close $channel

report_checks -from [get_ports axi_rst_n] -through $sync_resets -to $request_data -path_delay max -digits 3
report_checks -from [get_ports axi_rst_n] -through $sync_resets -to $readies -path_delay min -digits 3
report_checks -from [get_ports axi_rst_n] -through $sync_resets -to $readies -path_delay max -digits 3
report_checks -from $axi_inputs -to $payload_data -path_delay min -digits 3
