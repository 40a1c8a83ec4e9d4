# ============================================================================
# td_rake_eco2_full_drc.toml  DRC of the ECO 2 layout with the extra rules
# ============================================================================

# As for release 1.1, the whole run leaves the kit deck's extra rules out, and this
# configuration runs them on the GDS of the ECO'd layout (make eco-drc-full).
include = "signoff/td_rake_eco2.toml"
name    = "td_rake-eco2"

[decks]
extra_rules = true
