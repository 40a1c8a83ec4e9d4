# ============================================================================
# td_rake_full_drc.toml  DRC of td_rake with the kit deck's extra rules
# ============================================================================

# A release run of this block leaves the extra rules out, as for every design of over
# 10,000 cells. This configuration sets them, for a DRC run of its own (make drc-full).
include = "signoff/td_rake.toml"
name    = "td_rake"

[decks]
extra_rules = true
