# ============================================================================
# equivalence.mk  Reference and proof commands for the equivalence check
# ============================================================================

# Word-level reference of the RTL, without the named outputs
#   $(call EQUIV_REFERENCE,OUT_FILE,PARAMETERS,LIBERTY,REMOVED_PORTS,SOURCES)
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN) $(foreach value,$(2),-G $(value)) \
    $(foreach lib,$(3),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
    --findings $(1).findings -o $(1) $(5)

# Job file from tools/eqcheck_job.yaml
#   $(call EQUIV_JOB,OUT_FILE,CELL_LIBERTY,SRAM_LIBERTY,BUDGET_S)
EQUIV_JOB = sed -e 's|@CELL_LIBERTY@|$(2)|' -e 's|@SRAM_LIBERTY@|$(3)|' -e 's|@BUDGET@|$(4)|' \
    tools/eqcheck_job.yaml > $(1)

# The proof, run in the folder that holds the job, with its inputs one folder below
#   $(call EQUIV_PROVE,JOB_FILE)
EQUIV_PROVE = $(EQUIVALENCE) $(1)

# Job file from tools/eqcheck_netlists.yaml, for one netlist against another
#   $(call EQUIV_NETLISTS_JOB,OUT_FILE,CELL_LIBERTY,SRAM_LIBERTY,BUDGET_S)
EQUIV_NETLISTS_JOB = sed -e 's|@CELL_LIBERTY@|$(2)|' -e 's|@SRAM_LIBERTY@|$(3)|' -e 's|@BUDGET@|$(4)|' \
    tools/eqcheck_netlists.yaml > $(1)

# Job file from tools/eqcheck_layout.yaml, for the layout's netlist against the synthesis
#   $(call EQUIV_LAYOUT_JOB,OUT_FILE,CELL_LIBERTY,SRAM_LIBERTY,BUDGET_S)
EQUIV_LAYOUT_JOB = sed -e 's|@CELL_LIBERTY@|$(2)|' -e 's|@SRAM_LIBERTY@|$(3)|' -e 's|@BUDGET@|$(4)|' \
    tools/eqcheck_layout.yaml > $(1)
