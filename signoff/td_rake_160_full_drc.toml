# ============================================================================
# td_rake_160_full_drc.toml  DRC of td_rake_160 with the kit deck's extra rules
# ============================================================================

# A release run of this block leaves the extra rules out, as for every design of over
# 10,000 cells. This configuration sets them, for a DRC run of its own (make drc-full).
include = "signoff/td_rake_160.toml"
name    = "td_rake_160"

# The extra rules run on one core for about two and a half hours on an idle machine.
# Without a setting of its own a run took three hours as its time-out and did not end,
# so the time-out is set to six hours, which the run meets beside other work.
patience = 6

[decks]
extra_rules = true
