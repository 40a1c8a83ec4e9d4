# ============================================================================
# shift.tcl  Scan shift repair on the built clock tree
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design in shift mode at both corners
# ----------------------------------------------------------------------------

set shift_sdc constraints/td_rake_shift.sdc

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/cts.odb
set_extraction_rules_file $rc_rules
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $shift_sdc
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The functional constraints cut the scan paths, so their hold is repaired here. The chains
# that end on axi_clk flops leave the block about 0.8 ns ahead of the core_clk mean that
# the scan outputs are budgeted from, and get their delay here. Design rules are left to
# the functional repair, which has already freed the scan controls, because a second
# repair here buffers the reset trees again and lengthens them by several nanoseconds.
set hold_margin 0.05

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3       >  $build/cts_shift.rpt
report_tns -max -digits 3               >> $build/cts_shift.rpt
report_worst_slack -min -digits 3       >> $build/cts_shift.rpt
report_tns -min -digits 3               >> $build/cts_shift.rpt
report_checks -path_delay min -group_path_count 5 > $build/cts_shift_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_shift_electrical.rpt

write_db $build/cts.odb
