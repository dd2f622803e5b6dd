# ----------------------------------------------------------------------------
# afft_eco3.toml    Sign-off configuration of afft with ECO 3 (overflow interrupt)
# ----------------------------------------------------------------------------

include = ["signoff/afft.limits.toml", "signoff/afft_feeds.toml", "signoff/afft_block.toml"]
design  = "build/eco3/src/design.json"

[files]
synth = "build/eco3/flow/1_synth.v"
def   = "build/eco3/flow/6_final.def"
gds   = "build/eco3/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# A metal-only change on the routed database of ECO 2: spare gates and tie cells are rewired and the touched
# nets routed on Metal1 to Metal3. Every cell keeps its place and size, fill included, and the layers listed
# keep every wire and via.
[frozen]
start  = "build/eco2/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the overflow interrupt and the new ID are made from spare gates and tie cells, with wiring on Metal1 to Metal3 only"

# ----------------------------------------------------------------------------
# Cell budget
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As the base revision: the extra rules are left out of routine runs, and are run on this revision's GDS by
# make drc-extra EXTRA_DRC_REVISION=afft_eco3.
[decks]
extra_rules = false
