# ============================================================================
# netlist_sim.mk  Simulator commands for netlist runs
# ============================================================================

# Four states from X, with the kit's cell models and no timing
#   $(call NETLIST_SIMULATE,TOP,FILE_LIST,PLUSARGS)
NETLIST_SIMULATE = $(SIMULATE) -nospecify --seed 1 --threads 4 -f $(2) --top $(1) $(3)

# The same, with a value change dump of the whole run
#   $(call NETLIST_DUMP,TOP,FILE_LIST,PLUSARGS,VCD)
NETLIST_DUMP = $(call NETLIST_SIMULATE,$(1),$(2),$(3)) -vcd $(4)
