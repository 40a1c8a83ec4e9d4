# ============================================================================
# netlist.tcl  Verilog netlist of the placed database
# ============================================================================

source flow/settings.tcl

read_db $build/place.odb
write_verilog $build/placed.v
