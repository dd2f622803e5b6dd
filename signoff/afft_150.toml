# ----------------------------------------------------------------------------
# afft_150.toml    Sign-off configuration of the 150 MHz speed grade afft_150
# ----------------------------------------------------------------------------

include = ["signoff/afft_150.limits.toml", "signoff/afft_150_feeds.toml", "signoff/afft_150_block.toml"]
design  = "build/afft_150/src/design.json"

[files]
synth = "build/afft_150/flow/1_synth.v"
def   = "build/afft_150/flow/6_final.def"
gds   = "build/afft_150/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the released revisions: the extra rules are left out of routine runs, and are run on this revision's
# GDS by make drc-extra EXTRA_DRC_REVISION=afft_150.
[decks]
extra_rules = false
