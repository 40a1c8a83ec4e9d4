# ============================================================================
# td_rake_full_drc.toml  DRC of td_rake with the kit deck's extra rules
# ============================================================================

# The whole sign-off leaves the extra rules out, as it does for every design of over
# 10,000 cells. This configuration adds them, for a DRC run of its own (make drc-full).
include = "signoff/td_rake.toml"
name    = "td_rake"

[decks]
extra_rules = true
