# ----------------------------------------------------------------------------
# afft_lp.toml    Sign-off configuration of the low-power stepping afft_lp
# ----------------------------------------------------------------------------

# The stepping is ECO 3's function with the power patch, in the released outline and pins, with the base's
# clocks, modes, constraints and port budgets. Its power figure is taken with ECO 3's feed points on the same
# sustained workload; lp-feeds-check holds those points on the stepping's own straps.
include = ["signoff/afft_lp.limits.toml", "signoff/afft_feeds.toml", "signoff/afft_block.toml"]
design  = "build/afft_lp/src/design.json"

[files]
synth = "build/afft_lp/flow/1_synth.v"
def   = "build/afft_lp/flow/6_final.def"
gds   = "build/afft_lp/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the released revisions: the extra rules are left out of routine runs, and are run on this revision's
# GDS by make drc-extra EXTRA_DRC_REVISION=afft_lp.
[decks]
extra_rules = false
