# ----------------------------------------------------------------------------
# narrow.mk    The narrow-slot derivative afft_narrow
# ----------------------------------------------------------------------------

# The derivative is a third layout of the stepping's function: ECO 3's sources (the base with the patches of
# ECO 1, 2 and 3) and bench as they are, synthesized with the released constraints in a flow folder of its
# own, through the base's flow scripts with the derivative's settings for its 3624.00 x 945.00 um outline.
# The released revisions, the speed grade and their files stay as they are.

NARROW             := afft_narrow
NARROW_HOME        := build/$(NARROW)
NARROW_FLOW        := $(NARROW_HOME)/flow
NARROW_SETTINGS_MK := narrow/afft_narrow_settings.mk
NARROW_SRC         := $(NARROW_HOME)/src

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The layout is synthesized from ECO 3's copy of the sources, but sign-off reads a copy of the derivative's own,
# equal in content, so that no rule of another revision rewrites its sources while it runs
$(NARROW_HOME)/stamps/src.sha256: FORCE $(ECO_SOURCE_FILES) $(ECO3_PATCHES)
	$(STAMP)
$(NARROW_SRC)/design.json: $(NARROW_HOME)/stamps/src.sha256
	$(call patched_copy,$(NARROW_SRC),$(ECO3_PATCHES),$(NARROW_HOME)/gen_cases.log)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The base's flow targets, run on the derivative's folder: make narrow-place, narrow-signoff-flow, narrow-timing
NARROW_VARS = FLOW_DIR=$(NARROW_FLOW) RTL_FILES="$(eco3_RTL)" LAYOUT_SETTINGS=$(NARROW_SETTINGS_MK) \
              SIGNOFF_CONFIG=signoff/$(NARROW).toml FEEDS=signoff/$(NARROW)_feeds.toml EARLY_OUT=$(NARROW_HOME)/signoff-early
# The pictures' names go in the environment, since the routed picture's rule sets its own
NARROW_MAKE = PICTURE=runs/$(NARROW)_placed.png PICTURE_DEF=$(NARROW_FLOW)/3_2_place_detail.def \
              ROUTED_PICTURE=runs/$(NARROW)_routed.png \
              $(MAKE) --no-print-directory $(NARROW_VARS)

.PHONY: narrow narrow-lock narrow-ci narrow-pins
narrow: narrow-signoff-flow

# The lock check, with the design description's check so that a run without the lock beside it still judges
narrow-lock: $(NARROW_SRC)/design.json
	$(SIGNOFF) run signoff/$(NARROW).toml --only lock,design --out $(NARROW_HOME)/signoff-lock -j $(THREADS)

# In CI: the lock, and the derivative's flow through placement with the early sign-off
narrow-ci: narrow-lock narrow-flow-ci narrow-early

narrow-%: $(eco3_SRC)/design.json $(NARROW_SRC)/design.json
	+$(NARROW_MAKE) $*

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The derivative's pin table is committed. It is written again on request only, from ECO 3's routed DEF as it
# stands (make eco3 builds it): north and south pins keep their released shapes, the west pins their released
# order. The table's rule runs in the derivative's make, which reads the derivative's settings.
narrow-pins:
	+$(NARROW_MAKE) narrow-pin-table

.PHONY: narrow-pin-table
narrow-pin-table: scripts/pin_places.py $(NARROW_SETTINGS_MK)
	@test -f $(eco3_FLOW)/6_final.def || { echo "narrow-pins: no $(eco3_FLOW)/6_final.def; make eco3 first"; exit 1; }
	python3 scripts/pin_places.py --def $(eco3_FLOW)/6_final.def --source "the routed DEF of ECO 3" \
	    --out narrow/afft_narrow_pins.txt --height $$(python3 -c 'print(f"{$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y):.2f}")') \
	    --west-band $(PIN_WEST_BAND) --west-pitch $(PIN_WEST_PITCH)
