# ----------------------------------------------------------------------------
# afft_narrow.toml    Sign-off configuration of the narrow-slot derivative afft_narrow
# ----------------------------------------------------------------------------

# The derivative is ECO 3's function, sources and bench in a 3624.00 x 945.00 um outline, with the base's
# clocks, modes, constraints and port budgets; its limits are the base's with the narrower outline's area.
include = ["signoff/afft_narrow.limits.toml", "signoff/afft_narrow_feeds.toml", "signoff/afft_block.toml"]
design  = "build/afft_narrow/src/design.json"

[files]
synth = "build/afft_narrow/flow/1_synth.v"
def   = "build/afft_narrow/flow/6_final.def"
gds   = "build/afft_narrow/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the released revisions: the extra rules are left out of routine runs, and are run on this revision's
# GDS by make drc-extra EXTRA_DRC_REVISION=afft_narrow.
[decks]
extra_rules = false
