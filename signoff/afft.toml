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

# As at a release of a design over 10,000 cells, the kit's extra rules are left out of routine runs. Run 11 ran
# every group of them on this routed GDS to the end, in 2 hours, with no marker.
[decks]
extra_rules = false
