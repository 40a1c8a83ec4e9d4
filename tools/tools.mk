# ============================================================================
# tools.mk  Commands of the synthesis, layout, simulation and proof tools
# ============================================================================

# Synthesis: tools/synth.tcl DESIGN_JSON FINGERS SDC OUT_DIR
SYNTHESIZE  = gatesyn tools/synth.tcl

# Floorplan, placement and the later layout stages: one Tcl script a stage
ROUTER      = laypnr -exit

# Simulation: -f FILE_LIST [model.c] --top TOP --seed N
SIMULATE    = poppy sim

# RTL bench with the kit's cell models, whose timing is left out
#   $(call RTL_SIMULATE,TOP,FILE_LIST)
RTL_SIMULATE = $(SIMULATE) -nospecify --seed 1 --threads 4 -f $(2) --top $(1)

# Equivalence: a job file, run from the folder above its inputs
EQUIVALENCE = eqcheck --config

# Netlist simulation and equivalence, with their own command lines
include tools/netlist_sim.mk
include tools/equivalence.mk

# ECO patch logic mapped onto the spare kinds: tools/eco_map.tcl SOURCE TOP OUTPUT CELLS..
ECO_MAP     = gatesyn tools/eco_map.tcl
