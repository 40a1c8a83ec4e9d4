# ============================================================================
# td_rake.toml  Sign-off configuration of the td_rake block at 140 MHz
# ============================================================================

include = ["signoff/td_rake.limits.toml", "signoff/td_rake_block.toml"]
design  = "design.json"

[files]
synth = "build/td_rake/synth.v"
def   = "build/td_rake/final.def"
gds   = "build/td_rake/final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

# The functional constraints take core_clk's period from CORE_PERIOD_NS, and the flow
# reads it from here, so each grade's period is written once.
[[mode]]
name = "func"
sdc  = ["constraints/td_rake_func.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc  = ["constraints/td_rake_shift.sdc"]
