# ----------------------------------------------------------------------------
# afft_eco2.toml    Sign-off configuration of afft with ECO 1 and ECO 2 (overflow flag)
# ----------------------------------------------------------------------------

include = ["signoff/afft.limits.toml", "signoff/afft_feeds.toml", "signoff/afft_block.toml",
           "signoff/afft_eco2_except.toml"]
design  = "build/eco2/src/design.json"

[files]
synth = "build/eco2/flow/1_synth.v"
def   = "build/eco2/flow/6_final.def"
gds   = "build/eco2/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO starts from the routed database of ECO 1. Its exceptions, the added flops and the removed cells, are
# generated into the included except file.
[frozen]
start  = "build/eco1/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the overflow flag is made on the routed database of ECO 1 with the SRAMs, the clock tree and every placed cell kept"

# ----------------------------------------------------------------------------
# Instance budget
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_moved"
max    = 200

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the base revision: the extra rules are left out, as at a release of a design over 10,000 cells. Run 11 ran
# them on the base revision's GDS with no marker.
[decks]
extra_rules = false
