# ----------------------------------------------------------------------------
# afft_1024.toml    Sign-off configuration of the 1024-word derivative
# ----------------------------------------------------------------------------

# The derivative is the low-power stepping's function with the memory patch, in a strip 262.08 um shorter
# with every pin at its released position. Its power figure is taken with its own feed points on the
# stepping's sustained workload.
include = ["signoff/afft_1024.limits.toml", "signoff/afft_1024_feeds.toml", "signoff/afft_block.toml"]
design  = "build/afft_1024/src/design.json"

[files]
synth = "build/afft_1024/flow/1_synth.v"
def   = "build/afft_1024/flow/6_final.def"
gds   = "build/afft_1024/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the released revisions: the extra rules are left out of routine runs, and are run on this revision's
# GDS by make drc-extra EXTRA_DRC_REVISION=afft_1024.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
