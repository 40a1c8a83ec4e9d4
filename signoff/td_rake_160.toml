# ============================================================================
# td_rake_160.toml  Sign-off configuration of td_rake_160, the 160 MHz grade
# ============================================================================

include = ["signoff/td_rake_160.limits.toml", "signoff/td_rake_block.toml"]
design  = "build/td_rake_160/design.json"

[files]
synth = "build/td_rake_160/synth.v"
def   = "build/td_rake_160/final.def"
gds   = "build/td_rake_160/final.gds"

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

# The functional constraints take core_clk's period from CORE_PERIOD_NS, and the flow
# reads it from here, so each grade's period is written once.
[[mode]]
name = "func"
sdc  = ["constraints/td_rake_func.sdc"]
vars = { CORE_PERIOD_NS = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/td_rake_shift.sdc"]
