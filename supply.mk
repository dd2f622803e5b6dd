# ----------------------------------------------------------------------------
# supply.mk    Supply margin against the parent's strap pitch
# ----------------------------------------------------------------------------

# Static IR drop of a routed revision with the parent's straps at each pitch, for the integration notes:
# make ir-sweep for the base, make ir-sweep IR_REVISION=afft_narrow, afft_1024 or afft_1024_eco4 for the
# derivatives. Included after narrow/narrow.mk, d1024/d1024.mk and eco/eco4.mk, whose flow folders it uses. A
# pitch whose drop exceeds the limit fails its check, which is the figure sought, so the sweep fails only where
# a report or its drop figure is missing.

IR_REVISION ?= afft

# Layout, pitches and out folder of each revision
ir_flow_afft           := build/flow
ir_build_afft          := make signoff-flow
ir_pitches_afft        := 100 200 400 600 800 1200 1600
ir_no_feed_afft        := 1700
ir_dir_afft            := build/signoff/ir_sweep

# The derivative's sweep ends at 940 um, the widest pitch that its integration notes accept. Below the die's
# height of 945 um a strap of each rail crosses the die at any offset.
ir_flow_afft_narrow    := $(NARROW_FLOW)
ir_build_afft_narrow   := make narrow-signoff-flow
ir_pitches_afft_narrow := 100 200 400 600 800 940
ir_no_feed_afft_narrow := 1600
ir_dir_afft_narrow     := build/signoff/ir_sweep_afft_narrow

# The 1024-word derivative keeps the released height, so its sweep is the base's
ir_flow_afft_1024      := $(D1024_FLOW)
ir_build_afft_1024     := make d1024-signoff-flow
ir_pitches_afft_1024   := 100 200 400 600 800 1200 1600
ir_no_feed_afft_1024   := 1700
ir_dir_afft_1024       := build/signoff/ir_sweep_afft_1024

# ECO 4 keeps the derivative's cells, grid and feed points, and changes signal metal only
ir_flow_afft_1024_eco4    := $(ECO4_FLOW)
ir_build_afft_1024_eco4   := make eco4
ir_pitches_afft_1024_eco4 := 100 200 400 600 800 1200 1600
ir_no_feed_afft_1024_eco4 := 1700
ir_dir_afft_1024_eco4     := build/signoff/ir_sweep_afft_1024_eco4
ir_feeds_afft_1024_eco4   := signoff/afft_1024_feeds.toml

IR_FLOW := $(ir_flow_$(IR_REVISION))
ifeq ($(IR_FLOW),)
$(error ir-sweep: no layout is known for IR_REVISION=$(IR_REVISION); use afft, afft_narrow, afft_1024 or afft_1024_eco4)
endif

IR_PITCHES ?= $(ir_pitches_$(IR_REVISION))
IR_DIR     := $(ir_dir_$(IR_REVISION))
IR_CONFIG  := signoff/$(IR_REVISION).toml
IR_FEEDS   := $(or $(ir_feeds_$(IR_REVISION)),signoff/$(IR_REVISION)_feeds.toml)

# The routed layout is taken as it stands, by the sum of its files, so that the sweep never starts a rebuild
# of a revision whose flow may be running in a make of its own
IR_LAYOUT := $(IR_FLOW)/1_synth.v $(IR_FLOW)/6_final.def $(IR_FLOW)/6_final.gds

.PHONY: ir-sweep ir-sweep-selftest

# One sign-off run at a time, even under make -j
.NOTPARALLEL: ir-sweep

ir-sweep: $(foreach pitch,$(IR_PITCHES),$(IR_DIR)/pitch_$(pitch).txt)
	@cat $^

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(IR_DIR)/stamps/layout.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(IR_LAYOUT); do \
	     [ -f $$file ] || { echo "ir-sweep: no $$file, so $(IR_REVISION) must be built first ($(ir_build_$(IR_REVISION)))"; \
	                        exit 1; }; done
	@sum=$$(sha256sum $(IR_LAYOUT) | sha256sum | cut -c1-64); \
	 [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

# ----------------------------------------------------------------------------
# Feed points and configuration of each pitch
# ----------------------------------------------------------------------------

# Both are kept beside the runs that read them
.SECONDARY: $(foreach pitch,$(IR_PITCHES),build/configs/$(IR_REVISION)_feeds_$(pitch).toml \
                                           build/configs/$(IR_REVISION)_ir_$(pitch).toml)

build/configs/$(IR_REVISION)_feeds_%.toml: $(IR_DIR)/stamps/layout.sha256 scripts/power_feeds.py
	@mkdir -p $(@D)
	python3 scripts/power_feeds.py --def $(IR_FLOW)/6_final.def --layer $(SUPPLY_LAYER_TOP) --pitch $* --out $@

build/configs/$(IR_REVISION)_ir_%.toml: $(IR_CONFIG) build/configs/$(IR_REVISION)_feeds_%.toml
	@mkdir -p $(@D)
	sed 's|"$(IR_FEEDS)"|"build/configs/$(IR_REVISION)_feeds_$*.toml"|' $< > $@
	grep -q '"build/configs/$(IR_REVISION)_feeds_$*.toml"' $@

# ----------------------------------------------------------------------------
# Drop at each pitch
# ----------------------------------------------------------------------------

# The report of an earlier run is removed first, since a run that stops before emptying its folder would
# leave it to be read as this one's
# $(call ir_run,CONFIG,NAME,LABEL,TARGET)
define ir_run
	@mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/run_$(2)/report.json
	-$(SIGNOFF) run $(1) --only ir --out $(IR_DIR)/run_$(2) -j $(THREADS) > $(IR_DIR)/run_$(2).log 2>&1
	python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["ir"]; \
	    drops = {item["name"]: item["text"] for item in check["items"] if item["name"].startswith("drop/")}; \
	    assert len(drops) == 2, drops; \
	    print(f"$(3): " + "; ".join(f"{name} {text}" for name, text in sorted(drops.items())) \
	          + "".join(f" [{note}]" for note in check.get("notes", [])))' \
	    $(IR_DIR)/run_$(2)/report.json > $(4).part
	mv $(4).part $(4)
endef

$(IR_DIR)/pitch_%.txt: build/configs/$(IR_REVISION)_ir_%.toml $(IR_DIR)/stamps/layout.sha256
	$(call ir_run,$<,$*,pitch $* um,$@)

# ----------------------------------------------------------------------------
# Offsets of the parent's straps
# ----------------------------------------------------------------------------

# At the widest accepted pitch the drop depends on where the parent's straps fall on the die, so the sweep
# also moves them across one pitch: VDD's first strap at each eighth of the pitch, VSS's half a pitch later.
# make ir-offset-sweep IR_REVISION=afft_narrow gives each offset's drop and the worst of them.
ir_offset_pitch_afft        := 1600
ir_offset_pitch_afft_narrow := 940
ir_offset_pitch_afft_1024   := 1600
ir_offset_pitch_afft_1024_eco4 := 1600
IR_OFFSET_PITCH ?= $(ir_offset_pitch_$(IR_REVISION))
IR_OFFSETS      ?= 0 0.125 0.25 0.375 0.5 0.625 0.75 0.875

.PHONY: ir-offset-sweep
.NOTPARALLEL: ir-offset-sweep
.SECONDARY: $(foreach offset,$(IR_OFFSETS),build/configs/$(IR_REVISION)_feeds_offset_$(offset).toml \
                                            build/configs/$(IR_REVISION)_ir_offset_$(offset).toml)

ir-offset-sweep: $(foreach offset,$(IR_OFFSETS),$(IR_DIR)/offset_$(offset).txt)
	@cat $^
	@python3 -c 'import re, sys; \
	    texts = {name: open(name).read() for name in sys.argv[1:]}; \
	    drops = [(float(value), rail, name) for name, text in texts.items() \
	             for rail, value in re.findall(r"drop/(\w+) ([0-9.]+) %", text)]; \
	    unfed = [name for name, text in texts.items() if re.search(r": no strap of \w+ on the die", text)]; \
	    assert len(drops) == 2 * (len(texts) - len(unfed)) and drops, (drops, unfed); \
	    value, rail, name = max(drops); \
	    print(f"ir-offset-sweep: worst drop at $(IR_OFFSET_PITCH) um over {len(texts) - len(unfed)} offsets with a strap " \
	          f"of each rail on the die: {rail} {value:.3f} % ({name}); {len(unfed)} offsets leave a rail unfed")' $^

# An offset that puts a rail's only strap beyond the die leaves that rail with no feed point. The feed file then
# holds the reason alone, and the offset's result says so in place of a drop.
build/configs/$(IR_REVISION)_feeds_offset_%.toml: $(IR_DIR)/stamps/layout.sha256 scripts/power_feeds.py
	@mkdir -p $(@D)
	python3 scripts/power_feeds.py --def $(IR_FLOW)/6_final.def --layer $(SUPPLY_LAYER_TOP) --pitch $(IR_OFFSET_PITCH) \
	    --offsets $* $$(python3 -c 'print(($* + 0.5) % 1)') --out $@ > $@.log 2>&1; status=$$?; cat $@.log; \
	 if [ $$status -eq 1 ] && grep -q '^power_feeds: no parent strap of [A-Z]* on the die' $@.log; \
	 then sed -n 's/^power_feeds: no parent strap of \([A-Z]*\) on the die: /# unfed \1: /p' $@.log > $@; \
	 else [ $$status -eq 0 ]; fi

build/configs/$(IR_REVISION)_ir_offset_%.toml: $(IR_CONFIG) build/configs/$(IR_REVISION)_feeds_offset_%.toml
	@mkdir -p $(@D)
	sed 's|"$(IR_FEEDS)"|"build/configs/$(IR_REVISION)_feeds_offset_$*.toml"|' $< > $@
	grep -q '"build/configs/$(IR_REVISION)_feeds_offset_$*.toml"' $@

$(IR_DIR)/offset_%.txt: build/configs/$(IR_REVISION)_ir_offset_%.toml $(IR_DIR)/stamps/layout.sha256
	@if grep -q '^# unfed ' build/configs/$(IR_REVISION)_feeds_offset_$*.toml; then \
	     sed -n 's/^# unfed \([A-Z]*\): \(.*\)/pitch $(IR_OFFSET_PITCH) um offset $*: no strap of \1 on the die, \2/p' \
	         build/configs/$(IR_REVISION)_feeds_offset_$*.toml > $@; cat $@; \
	 else $(MAKE) --no-print-directory ir-offset-run-$*; fi

ir-offset-run-%: build/configs/$(IR_REVISION)_ir_offset_%.toml
	$(call ir_run,$<,offset_$*,pitch $(IR_OFFSET_PITCH) um offset $*,$(IR_DIR)/offset_$*.txt)

# ----------------------------------------------------------------------------
# Selftest
# ----------------------------------------------------------------------------

# At a pitch that puts the second rail's first strap beyond the die, the feed points must be refused with
# exit 1 and no file written
IR_SELFTEST_FEEDS := build/configs/$(IR_REVISION)_feeds_selftest.toml

ir-sweep-selftest: $(IR_DIR)/stamps/layout.sha256 scripts/power_feeds.py
	@mkdir -p $(IR_DIR)/selftest
	rm -f $(IR_SELFTEST_FEEDS)
	python3 scripts/power_feeds.py --def $(IR_FLOW)/6_final.def --layer $(SUPPLY_LAYER_TOP) \
	    --pitch $(ir_no_feed_$(IR_REVISION)) --out $(IR_SELFTEST_FEEDS) > $(IR_DIR)/selftest/no_feed.log; test $$? -eq 1
	@cat $(IR_DIR)/selftest/no_feed.log
	grep -q '^power_feeds: no parent strap of VSS on the die' $(IR_DIR)/selftest/no_feed.log
	test ! -e $(IR_SELFTEST_FEEDS)
	@echo "ir-sweep-selftest: at $(ir_no_feed_$(IR_REVISION)) um the feed points of $(IR_REVISION) were refused, since VSS has no strap on the die"
