# ----------------------------------------------------------------------------
# afft_1024_eco4.toml    Sign-off configuration of afft_1024 with ECO 4
# ----------------------------------------------------------------------------

# The 1024-word derivative with the framing cause in STATUS bit 5, made in metal only on the derivative's
# routed database. The derivative's limits and feed points hold unchanged.
include = ["signoff/afft_1024.limits.toml", "signoff/afft_1024_feeds.toml", "signoff/afft_block.toml"]
design  = "build/afft_1024_eco4/src/design.json"

[files]
synth = "build/afft_1024_eco4/flow/1_synth.v"
def   = "build/afft_1024_eco4/flow/6_final.def"
gds   = "build/afft_1024_eco4/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# Spare gates, spare flops and tie cells of the derivative's grid are rewired, and the touched nets routed
# on Metal1 to Metal4 at most. Every cell keeps its place and size, fill included, and the layers listed keep
# every wire and via.
[frozen]
start  = "build/afft_1024/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the framing cause and the new ID are made from spare cells and tie cells, with wiring on Metal1 to Metal3 only"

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

# As the derivative: the extra rules are left out of routine runs, and are run on this revision's GDS by
# make drc-extra EXTRA_DRC_REVISION=afft_1024_eco4.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
