# ============================================================================
# cts.tcl  Reset and clock trees, port buffers and timing repair
# ============================================================================

source flow/settings.tcl
source flow/regions.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/place.odb
read_sdc $func_sdc
set_extraction_rules_file $rc_rules
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM corner keep-outs
# ----------------------------------------------------------------------------

# The keep-outs of each SRAM end at its corners, so a cell could sit diagonally against
# the corner where the pin edge meets the inner side. Its N-well then comes within the
# 1.8 um of P-well that rule NW.b1 asks from the SRAM's own (seen at both north SRAMs).
# A small blockage covers that corner, and the next legalization moves such cells out.
set corner_keepout 5.0
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    set left   [expr {double([$box xMin]) / $dbu}]
    set right  [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu}]
    set top    [expr {double([$box yMax]) / $dbu}]
    set x [expr {$right < $middle_x ? $right : $left - $corner_keepout}]
    set y [expr {$top < $middle_y ? $top : $bottom - $corner_keepout}]
    create_blockage -region [list $x $y [expr {$x + $corner_keepout}] [expr {$y + $corner_keepout}]]
}

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------

# Placement repair can string these nets into chains again, so they are built as trees
# once more before the clock tree
source flow/signal_trees.tcl
tree_rebuild $block {RESET_B} reset_tree
tree_rebuild $block {SCE} enable_tree
global_connect

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer first. The buffering command skips inputs under
# case analysis, so test_mode gets its buffer by hand, and scan_en already drives a tree.
buffer_ports -inputs -outputs
set test_net [[$block findBTerm test_mode] getNet]
insert_buffer -net [$test_net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
region_join $block
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The unit gates hang on the roots and the bank gates behind them, all instantiated, so
# the builder balances every gated branch against the ungated flops of its clock. The
# Liberty fanout limit of 8 holds on clock nets too, which bounds the leaf clusters.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size  8
# The builder spends skew on setup slack unless bounded. Port budgets count from the mean
# arrival, so the bound keeps the port registers near it.
set max_skew      0.4

# No buffer distance is given. At 160 um the trunk across the die took 23 to 31 levels and
# 3.6 ns of insertion delay, against 9 to 12 levels and 2.0 to 2.8 ns without.
estimate_parasitics -placement
set lifted [region_lift $block]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
    -sink_clustering_size $cluster_size -max_skew $max_skew
report_cts -out_file $build/cts_tree.rpt
region_restore $block $lifted
region_join $block
detailed_placement

# Delay cells by the delay still missing at least, slow corner; a buffer next to the loads
set root_delay_cells {0.6 sg13g2_dlygate4sd3_1 0.33 sg13g2_dlygate4sd2_1 0.24 sg13g2_dlygate4sd1_1 0.1 sg13g2_buf_1}
set root_pad_driver  sg13g2_buf_4
set root_leaf_buffer sg13g2_buf_2
# The pin buffer drives about 1 mm of trunk to the root region, and each leaf there up to
# eight gate pins and the root flops' top buffer
set root_pin_buffer sg13g2_buf_8
set root_buffer     sg13g2_buf_2
set root_wide_span   150.0
set root_wide_buffer sg13g2_buf_4
source flow/clock_root.tcl
foreach clock_port {core_clk axi_clk} {
    root_rebuild $block $clock_port
}
global_connect
region_join $block
detailed_placement

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode at 0, so their nets would be left
# unrepaired, while shift sees them switch. They are freed for the repair of slew, load and
# fanout, and the constraints read next hold them again.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The reference register nearest the mean arrival is chosen when the constraints are read,
# so the new clock nets get their estimates first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Sign-off extracts long nets at the slow corner's maximum RC, which read up to 0.5 ns
# slower than the router's own estimate on the paths from far units into the root flops,
# so setup is repaired with that much in hand.
set setup_margin 0.5
repair_timing -setup -setup_margin $setup_margin

# The wire into the core-side synchronizer, which setup repair leaves to slew repair
source flow/reset_bound.tcl
reset_bound_build $block

# The SRAM inputs need about 1 ns of hold at the slow corner, and extraction moves
# their short paths more than others. A larger hold uncertainty at their clock pins
# leaves 0.1 ns in hand there alone, without padding every path of the block. The 0.05 ns
# is the hold uncertainty of the functional constraints.
set hold_margin      0.03
set sram_hold_margin 0.1
set sram_clocks [get_pins */A_CLK]
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_clocks
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clocks

region_join $block
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area                      >  $build/cts.rpt
report_worst_slack -max -digits 3       >> $build/cts.rpt
report_tns -max -digits 3               >> $build/cts.rpt
report_worst_slack -min -digits 3       >> $build/cts.rpt
report_tns -min -digits 3               >> $build/cts.rpt
set report [open $build/cts.rpt a]

# scan_en tree: buffers and the largest fanout of any of its nets
set buffers 0
set widest  0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
}
puts $report [format "%-22s %8d" scan_en_buffers $buffers]
puts $report [format "%-22s %8d" scan_en_largest_fanout $widest]
close $report

report_checks -path_delay max -group_path_count 5 > $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt

write_db $build/cts.odb
