# ----------------------------------------------------------------------------
# eco.mk    Late changes on the routed databases
# ----------------------------------------------------------------------------

# Each revision is a copy of the base's sources with its patches applied, under build/REVISION/src, its
# synthesis, and an ECO stage on the routed database that it starts from. The base's sources and flow stay
# as they are. The copy's vectors come from its own patched model.

ECO_SOURCES      := design.json rtl tb model doc
ECO_SOURCE_FILES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.py doc/*.rst) scripts/eco_design.py
# Fill cells within this distance of a new cell are taken out and put back after it is placed, in um
export ECO_FILL_WINDOW    = 12
export ECO_INSTANCE_LIMIT = 200
# Fanout limit of the kit, which binds the clock leaves that new flops join
export ECO_LEAF_LIMIT     = 8

.PHONY: eco-src eco1 eco2 eco-flow

# $(call patched_copy,FOLDER,PATCHES,LOG[,DESIGN OPTIONS]): a revision's copy of the sources with its patches
# and its own vectors. The copy is written beside the folder and replaces it only when its content differs, so
# that a rebuild that changes nothing never rewrites files that a running sign-off reads.
define patched_copy
	@echo "sources: $(1) with $(2)"
	@rm -rf $(1).new && mkdir -p $(1).new/tests
	@cp -r $(ECO_SOURCES) $(1).new/
	@for patch in $(2); do patch -d $(1).new -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@python3 $(1).new/model/gen_cases.py --out $(1).new/tests/cases > $(3)
	@python3 scripts/eco_design.py $(1).new --final $(1) $(4)
	@if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then \
	     rm -rf $(1).new; touch $(1)/design.json; echo "sources: $(1) unchanged"; \
	 else \
	     rm -rf $(1).old; if [ -d $(1) ]; then mv $(1) $(1).old; fi; mv $(1).new $(1); rm -rf $(1).old; \
	 fi
endef

# $(call eco_sources,NAME,PATCHES): patched copy of the sources and its synthesis
define eco_sources
$(1)_SRC    := build/$(1)/src
$(1)_FLOW   := build/$(1)/flow
$(1)_STAMPS := build/$(1)/flow/stamps
$(1)_RTL     = $$(addprefix build/$(1)/src/,$$(RTL_BASE_FILES))

$$($(1)_STAMPS)/src.sha256: FORCE $(ECO_SOURCE_FILES) $(2)
	$$(STAMP)
$$($(1)_SRC)/design.json: $$($(1)_STAMPS)/src.sha256
	$$(call patched_copy,$$($(1)_SRC),$(2),build/$(1)/gen_cases.log)

$$($(1)_RTL): $$($(1)_SRC)/design.json ;

$$($(1)_STAMPS)/synth.sha256: FORCE $$($(1)_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(STAMPS)/versions.txt
	$$(STAMP)
$$($(1)_FLOW)/1_synth.v: $$($(1)_STAMPS)/synth.sha256
	$$(call synthesis_step,$$($(1)_RTL),$(FLOW_SDC),$$@,$$($(1)_FLOW)/reports/synth,$$($(1)_FLOW)/logs/synth.log)
endef

# $(call eco_stream,NAME): GDS of the revision's routed DEF
define eco_stream
$$($(1)_STAMPS)/gds.sha256: private STAMP_VALUES = $$(STREAMER_VERSION)
$$($(1)_STAMPS)/gds.sha256: FORCE $$($(1)_FLOW)/6_final.def flow/gds.py flow/settings.mk tools/tools.mk
	$$(STAMP)
$$($(1)_FLOW)/6_final.gds: $$($(1)_STAMPS)/gds.sha256
	$$(call stream_step,$$($(1)_FLOW)/6_final.def,$$@,$$($(1)_FLOW)/logs/gds.log)
endef

# $(call eco_revision,NAME,PATCHES,STAGE,START,EXTRA): a change that places new cells on the routed database
define eco_revision
$(call eco_sources,$(1),$(2))

$$($(1)_STAMPS)/eco.sha256: private STAMP_VALUES = $(ECO_FILL_WINDOW) $(ECO_INSTANCE_LIMIT) $(ECO_LEAF_LIMIT)
$$($(1)_STAMPS)/eco.sha256: FORCE $(4)/6_final.odb $(4)/reports/scan_chains.txt $$($(1)_FLOW)/1_synth.v $(3) \
                             eco/eco_lib.tcl $(5) $(CORNER_FILES)
	$$(STAMP)
$$($(1)_FLOW)/6_final.odb: $$($(1)_STAMPS)/eco.sha256
	$$(call router_step,$(3),$$($(1)_FLOW)/logs/eco.log,FLOW_DIR=$$($(1)_FLOW) ECO_START_DB=$(4)/6_final.odb \
	    ECO_START_CHAINS=$(4)/reports/scan_chains.txt ECO_SYNTH=$$($(1)_FLOW)/1_synth.v ECO_CONES=$(5))
	@sed -n '/^ECO stage/,/^run time/p' $$($(1)_FLOW)/reports/eco.rpt
$$($(1)_FLOW)/6_final.def $$($(1)_FLOW)/6_final.v $$($(1)_FLOW)/reports/scan_chains.txt: $$($(1)_FLOW)/6_final.odb ;
$$($(1)_FLOW)/reports/eco_changes.txt: $$($(1)_FLOW)/6_final.odb ;

# The frozen check's exceptions are committed, and a rebuild that changes them shows in the diff
signoff/afft_$(1)_except.toml: $$($(1)_FLOW)/reports/eco_changes.txt scripts/eco_except.py
	python3 scripts/eco_except.py --changes $$< --name afft_$(1) --out $$@

$(call eco_stream,$(1))

$(1): $$($(1)_FLOW)/1_synth.v $$($(1)_FLOW)/6_final.def $$($(1)_FLOW)/6_final.gds signoff/afft_$(1)_except.toml
endef

# The base's sources, from its design description, also in a make of a revision's own flow folder
RTL_BASE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ECO 2's new and changed registers take their logic cones from the patched synthesis
ECO2_CONES := build/eco2/flow/eco_cones.tcl
ECO2_TARGETS := u_regs.overflow_clear_strobe u_regs.overflow_seen u_regs.overflow_flag \
                u_regs.s_axil_rdata[0] u_regs.s_axil_rdata[4]

$(eval $(call eco_revision,eco1,eco/eco1_rounding.patch,eco/eco1_rounding.tcl,build/flow))
$(eval $(call eco_revision,eco2,eco/eco1_rounding.patch eco/eco2_overflow.patch,eco/eco2_overflow.tcl,build/eco1/flow,$(ECO2_CONES)))

$(ECO2_CONES): build/eco1/flow/6_final.v $(eco2_FLOW)/1_synth.v scripts/eco_cones.py eco/eco.mk
	python3 scripts/eco_cones.py --base build/eco1/flow/6_final.v --patched $(eco2_FLOW)/1_synth.v \
	    --scan-flops '$(SCAN_FLOPS)' --registers '$(ECO2_TARGETS)' --prefix eco2 --out $@

# The floorplan check on ECO 2 must still reject a leaf whose other sinks pass the reserve, with the change
# list short of one of the two flops on the kept leaves, and a leaf past the fanout limit, with two more flops
# of the change on it
ECO_LEAF_SELFTEST := build/eco2/flow/selftest

.PHONY: check-floorplan-eco-selftest
check-floorplan-eco-selftest: build/flow/2_1_floorplan.def $(eco2_FLOW)/6_final.def $(eco2_FLOW)/reports/eco_changes.txt
	@mkdir -p $(ECO_LEAF_SELFTEST)
	grep -v '^added_flop u_regs.overflow_flag' $(eco2_FLOW)/reports/eco_changes.txt > $(ECO_LEAF_SELFTEST)/short.txt
	! cmp -s $(eco2_FLOW)/reports/eco_changes.txt $(ECO_LEAF_SELFTEST)/short.txt
	$(FLOORPLAN_CHECK) --placed $(eco2_FLOW)/6_final.def --added-flops $(ECO_LEAF_SELFTEST)/short.txt \
	    > $(ECO_LEAF_SELFTEST)/short.log; test $$? -eq 1
	grep -q 'FAIL clock leaf .* of .* has 7 sinks besides the late change.s flops, more than 6' $(ECO_LEAF_SELFTEST)/short.log
	sed 's/( u_regs.overflow_flag$$_DFF_PP0_ CLK )/& ( selftest_a CLK ) ( selftest_b CLK )/' $(eco2_FLOW)/6_final.def \
	    > $(ECO_LEAF_SELFTEST)/wide.def
	! cmp -s $(eco2_FLOW)/6_final.def $(ECO_LEAF_SELFTEST)/wide.def
	{ cat $(eco2_FLOW)/reports/eco_changes.txt; echo "added_flop selftest_a"; echo "added_flop selftest_b"; } \
	    > $(ECO_LEAF_SELFTEST)/wide.txt
	$(FLOORPLAN_CHECK) --placed $(ECO_LEAF_SELFTEST)/wide.def --added-flops $(ECO_LEAF_SELFTEST)/wide.txt \
	    > $(ECO_LEAF_SELFTEST)/wide.log; test $$? -eq 1
	grep -q 'FAIL clock leaf .* has 9 sinks with the late change.s flops, more than the fanout limit of 8' \
	    $(ECO_LEAF_SELFTEST)/wide.log
	@echo "check-floorplan-eco-selftest: the reserve without one added flop and a leaf past the fanout limit were rejected"

eco-src: build/eco1/src/design.json build/eco2/src/design.json build/eco3/src/design.json
eco-flow: eco1 eco2 eco3

# The last revision's patches must apply and its testbench pass, in CI
.PHONY: eco-bench
eco-bench: build/eco3/src/design.json
	$(SIGNOFF) run signoff/afft_eco3.toml --only lock,design,bench --out $(VERIFY_DIR)/eco3 -j $(THREADS)

# ----------------------------------------------------------------------------
# ECO 3: metal only, on ECO 2's routed database
# ----------------------------------------------------------------------------

# The stage rewires placed spare gates and tie cells, and the touched nets are routed on ECO3_LAYERS alone,
# with every other wire held. No cell is added, removed, moved or resized.
ECO3_PATCHES := eco/eco1_rounding.patch eco/eco2_overflow.patch eco/eco3_interrupt.patch
ECO3_START   := build/eco2/flow
ECO3_LAYERS  := Metal1 Metal2 Metal3
ECO3_LEF     := $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(KIT_VIEWS)/lef/$(MACRO_MASTER).lef
ECO3_WORK    := build/eco3/flow/metal
empty        :=
comma        := ,
space        := $(empty) $(empty)

$(eval $(call eco_sources,eco3,$(ECO3_PATCHES)))

$(eco3_STAMPS)/edit.sha256: FORCE $(ECO3_START)/6_final.odb eco/eco3_interrupt.tcl eco/eco_lib.tcl $(CORNER_FILES)
	$(STAMP)
$(ECO3_WORK)/eco3_changes.txt: $(eco3_STAMPS)/edit.sha256
	@mkdir -p $(@D)
	$(call router_step,eco/eco3_interrupt.tcl,$(eco3_FLOW)/logs/eco_edit.log,FLOW_DIR=$(ECO3_WORK) ECO_PHASE=edit \
	    ECO_START_DB=$(ECO3_START)/6_final.odb)
	@grep '^eco:' $(eco3_FLOW)/logs/eco_edit.log
$(ECO3_WORK)/eco3_edited.def $(ECO3_WORK)/eco3_before.txt: $(ECO3_WORK)/eco3_changes.txt ;

$(eco3_STAMPS)/prepare.sha256: private STAMP_VALUES = $(ECO3_LAYERS) $(ECO3_LEF)
$(eco3_STAMPS)/prepare.sha256: FORCE $(ECO3_WORK)/eco3_changes.txt $(ECO3_WORK)/eco3_edited.def scripts/eco_metal.py
	$(STAMP)
$(ECO3_WORK)/scratch.def: $(eco3_STAMPS)/prepare.sha256
	@mkdir -p $(eco3_FLOW)/reports
	python3 scripts/eco_metal.py prepare --edited $(ECO3_WORK)/eco3_edited.def --changes $(ECO3_WORK)/eco3_changes.txt \
	    --lef $(ECO3_LEF) --layers $(subst $(space),$(comma),$(ECO3_LAYERS)) --cut $(ECO3_WORK)/cut.def \
	    --scratch $@ --plan $(ECO3_WORK)/plan.txt --report $(eco3_FLOW)/reports/eco_metal_plan.txt
$(ECO3_WORK)/cut.def $(ECO3_WORK)/plan.txt: $(ECO3_WORK)/scratch.def ;

$(eco3_STAMPS)/route.sha256: private STAMP_VALUES = $(ECO3_LAYERS)
$(eco3_STAMPS)/route.sha256: FORCE $(ECO3_WORK)/scratch.def eco/eco_metal_route.tcl $(STAGE_FILES)
	$(STAMP)
$(ECO3_WORK)/scratch_routed.def: $(eco3_STAMPS)/route.sha256
	$(call router_step,eco/eco_metal_route.tcl,$(eco3_FLOW)/logs/eco_route.log,FLOW_DIR=$(eco3_FLOW) \
	    ECO_SCRATCH_DEF=$(ECO3_WORK)/scratch.def ECO_SCRATCH_ROUTED=$@ ECO_LAYERS="$(ECO3_LAYERS)")

$(ECO3_WORK)/routed.def: $(ECO3_WORK)/scratch_routed.def $(ECO3_WORK)/cut.def $(ECO3_WORK)/plan.txt
	python3 scripts/eco_metal.py splice --cut $(ECO3_WORK)/cut.def --routed $< --plan $(ECO3_WORK)/plan.txt \
	    --lef $(ECO3_LEF) --out $@

$(eco3_STAMPS)/eco.sha256: FORCE $(ECO3_WORK)/routed.def $(ECO3_WORK)/eco3_before.txt $(ECO3_WORK)/eco3_changes.txt \
                            $(ECO3_START)/reports/scan_chains.txt \
                            eco/eco3_interrupt.tcl eco/eco_lib.tcl $(CORNER_FILES)
	$(STAMP)
$(eco3_FLOW)/6_final.odb: $(eco3_STAMPS)/eco.sha256
	$(call router_step,eco/eco3_interrupt.tcl,$(eco3_FLOW)/logs/eco.log,FLOW_DIR=$(eco3_FLOW) ECO_PHASE=finish \
	    ECO_ROUTED_DEF=$(ECO3_WORK)/routed.def ECO_START_CHAINS=$(ECO3_START)/reports/scan_chains.txt \
	    ECO_BEFORE=$(ECO3_WORK)/eco3_before.txt ECO_CHANGES=$(ECO3_WORK)/eco3_changes.txt)
$(eco3_FLOW)/6_final.def $(eco3_FLOW)/6_final.v $(eco3_FLOW)/reports/scan_chains.txt: $(eco3_FLOW)/6_final.odb ;

# Layers whose wires or vias differ from the start, each a new mask
$(eco3_FLOW)/reports/eco_layers.txt: $(eco3_FLOW)/6_final.def $(ECO3_START)/6_final.def scripts/eco_metal.py
	python3 scripts/eco_metal.py layers --start $(ECO3_START)/6_final.def --final $< --lef $(ECO3_LEF) --report $@

$(eval $(call eco_stream,eco3))

.PHONY: eco3
eco3: $(eco3_FLOW)/1_synth.v $(eco3_FLOW)/6_final.def $(eco3_FLOW)/6_final.gds $(eco3_FLOW)/reports/eco_layers.txt \
      eco-metal-selftest

# Picture of the change: the new nets and the two flags' nets over the window of the status site
ECO3_PICTURE      := runs/afft_eco3_change.png
ECO3_PICTURE_AREA := 200 660 820 760

$(ECO3_PICTURE): $(eco3_FLOW)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(KIT_VIEWS)/lef/$(MACRO_MASTER).lef \
	    --nets 'eco3_*' u_regs.error_flag u_regs.overflow_flag --area $(ECO3_PICTURE_AREA) --scale 0.5 --out $@

.PHONY: eco3-picture
eco3-picture: $(ECO3_PICTURE)

# The layer comparison must see a wire moved by one track on Metal4 and nothing on an unchanged copy
ECO_METAL_SELFTEST := build/eco3/flow/metal/selftest

.PHONY: eco-metal-selftest
eco-metal-selftest: $(ECO3_START)/6_final.def scripts/eco_metal.py
	@mkdir -p $(ECO_METAL_SELFTEST)
	awk '!moved && $$1 == "NEW" && $$2 == "Metal4" && $$3 == "(" && $$7 == "(" && $$8 == "*" \
	    { $$4 += 480; moved = 1; $$0 = "      " $$0 } { print }' $< > $(ECO_METAL_SELFTEST)/moved.def
	! cmp -s $< $(ECO_METAL_SELFTEST)/moved.def
	python3 scripts/eco_metal.py layers --start $< --final $(ECO_METAL_SELFTEST)/moved.def --lef $(ECO3_LEF) \
	    --report $(ECO_METAL_SELFTEST)/moved.txt > /dev/null
	grep -q '^signal wiring changed on: Metal4$$' $(ECO_METAL_SELFTEST)/moved.txt
	python3 scripts/eco_metal.py layers --start $< --final $< --lef $(ECO3_LEF) \
	    --report $(ECO_METAL_SELFTEST)/same.txt > /dev/null
	grep -q '^signal wiring changed on: none$$' $(ECO_METAL_SELFTEST)/same.txt
	@echo "eco-metal-selftest: a Metal4 wire moved by one track was found, and an unchanged copy showed none"
