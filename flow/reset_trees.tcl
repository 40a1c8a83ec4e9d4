# ============================================================================
# reset_trees.tcl  Rebuild the reset nets as buffer trees
# ============================================================================

# Repair strings the reset nets, each with thousands of loads, into chains that took
# 6.3 ns from a synchronizer to the farthest reset pin and left the recovery checks a
# few tens of picoseconds. Every buffer between a reset pin and the first cell that is
# not a buffer is removed, and repair_design buffers the nets again as trees (3.2 ns).
set reset_buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        if {[dict exists $reset_buffers [$driver getName]]} break
        dict set reset_buffers [$driver getName] 1
        set net [[$driver getFirstInput] getNet]
    }
}
if {[dict size $reset_buffers]} {
    remove_buffers {*}[dict keys $reset_buffers]
}
estimate_parasitics -placement
repair_design
