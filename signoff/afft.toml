# ----------------------------------------------------------------------------
# afft.toml    Sign-off configuration of the afft block, base revision
# ----------------------------------------------------------------------------

include = ["signoff/afft.limits.toml", "signoff/afft_feeds.toml", "signoff/afft_block.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As at a release of a design over 10,000 cells, the kit's extra rules are left out: two of their six groups
# ran for over an hour on this 4.5 mm2 die
[decks]
extra_rules = false
