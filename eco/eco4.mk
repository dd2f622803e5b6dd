# ----------------------------------------------------------------------------
# eco4.mk    ECO 4: framing cause on the 1024-word derivative
# ----------------------------------------------------------------------------

ECO4         := afft_1024_eco4
ECO4_HOME    := build/$(ECO4)
ECO4_SRC     := $(ECO4_HOME)/src
ECO4_FLOW    := $(ECO4_HOME)/flow
ECO4_PATCHES := $(D1024_PATCHES) eco/eco4_framing.patch eco/eco4_bench.patch
ECO4_RTL      = $(addprefix $(ECO4_SRC)/,$(D1024_RTL_FILES))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(ECO4_HOME)/stamps/src.sha256: FORCE $(ECO_SOURCE_FILES) $(ECO4_PATCHES)
	$(STAMP)
$(ECO4_SRC)/design.json: $(ECO4_HOME)/stamps/src.sha256
	$(call patched_copy,$(ECO4_SRC),$(ECO4_PATCHES),$(ECO4_HOME)/gen_cases.log)

$(ECO4_RTL) $(ECO4_SRC)/tb/afft_cell_models.sv $(ECO4_SRC)/tb/afft_tb.sv $(ECO4_SRC)/tb/afft_tb_gate_check.sv \
    $(ECO4_SRC)/tb/afft_xcheck_tb.sv: $(ECO4_SRC)/design.json ;

.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/design.json

include eco/eco4_bench.mk

# ----------------------------------------------------------------------------
# Metal-only change on the derivative's routed database
# ----------------------------------------------------------------------------

# The stage runs in the derivative's flow settings, so that its macro, views and corners are the derivative's:
# make eco4 runs metal-change in a make with the derivative's variables, and make eco4-TARGET runs any target there.
ECO4_START  := $(D1024_FLOW)
ECO4_WORK   := $(ECO4_FLOW)/metal
ECO4_LAYERS ?= Metal1 Metal2 Metal3
ECO4_VARS    = $(D1024_VARS) SIGNOFF_CONFIG=signoff/$(ECO4).toml
ECO4_MAKE    = $(MAKE) --no-print-directory $(ECO4_VARS)

.PHONY: eco4 metal-change
eco4: d1024 $(ECO4_SRC)/design.json
	+$(ECO4_MAKE) metal-change

eco4-%: $(ECO4_SRC)/design.json
	+$(ECO4_MAKE) $*

ifeq ($(FLOW_DIR),$(D1024_FLOW))

$(ECO4_FLOW)/stamps/synth.sha256: FORCE $(ECO4_RTL) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(STAMPS)/versions.txt
	$(STAMP)
$(ECO4_FLOW)/1_synth.v: $(ECO4_FLOW)/stamps/synth.sha256
	$(call synthesis_step,$(ECO4_RTL),$(FLOW_SDC),$@,$(ECO4_FLOW)/reports/synth,$(ECO4_FLOW)/logs/synth.log)

$(ECO4_FLOW)/stamps/functions.sha256: FORCE $(ECO4_START)/6_final.v scripts/eco_nets.py eco/eco4_functions.txt
	$(STAMP)
$(ECO4_WORK)/eco4_functions.txt: $(ECO4_FLOW)/stamps/functions.sha256
	@mkdir -p $(@D)
	python3 scripts/eco_nets.py --netlist $(ECO4_START)/6_final.v --liberty $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --targets eco/eco4_functions.txt --out $@

$(ECO4_FLOW)/stamps/edit.sha256: FORCE $(ECO4_START)/6_final.odb $(ECO4_WORK)/eco4_functions.txt eco/eco4_framing.tcl \
                                  eco/eco_lib.tcl $(CORNER_FILES)
	$(STAMP)
$(ECO4_WORK)/eco4_changes.txt: $(ECO4_FLOW)/stamps/edit.sha256
	@mkdir -p $(@D)
	$(call router_step,eco/eco4_framing.tcl,$(ECO4_FLOW)/logs/eco_edit.log,FLOW_DIR=$(ECO4_WORK) ECO_PHASE=edit \
	    ECO_START_DB=$(ECO4_START)/6_final.odb ECO_FUNCTIONS=$(ECO4_WORK)/eco4_functions.txt ECO_LEAF_LIMIT=$(ECO_LEAF_LIMIT))
	@grep '^eco:' $(ECO4_FLOW)/logs/eco_edit.log
$(ECO4_WORK)/eco4_edited.def $(ECO4_WORK)/eco4_before.txt: $(ECO4_WORK)/eco4_changes.txt ;

ECO4_LEF = $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(KIT_VIEWS)/lef/$(MACRO_MASTER).lef

$(ECO4_FLOW)/stamps/prepare.sha256: private STAMP_VALUES = $(ECO4_LAYERS) $(ECO4_LEF)
$(ECO4_FLOW)/stamps/prepare.sha256: FORCE $(ECO4_WORK)/eco4_changes.txt $(ECO4_WORK)/eco4_edited.def scripts/eco_metal.py
	$(STAMP)
$(ECO4_WORK)/scratch.def: $(ECO4_FLOW)/stamps/prepare.sha256
	@mkdir -p $(ECO4_FLOW)/reports
	python3 scripts/eco_metal.py prepare --edited $(ECO4_WORK)/eco4_edited.def --changes $(ECO4_WORK)/eco4_changes.txt \
	    --lef $(ECO4_LEF) --layers $(subst $(space),$(comma),$(ECO4_LAYERS)) --cut $(ECO4_WORK)/cut.def \
	    --scratch $@ --plan $(ECO4_WORK)/plan.txt --report $(ECO4_FLOW)/reports/eco_metal_plan.txt
$(ECO4_WORK)/cut.def $(ECO4_WORK)/plan.txt: $(ECO4_WORK)/scratch.def ;

$(ECO4_FLOW)/stamps/route.sha256: private STAMP_VALUES = $(ECO4_LAYERS)
$(ECO4_FLOW)/stamps/route.sha256: FORCE $(ECO4_WORK)/scratch.def eco/eco_metal_route.tcl $(STAGE_FILES)
	$(STAMP)
$(ECO4_WORK)/scratch_routed.def: $(ECO4_FLOW)/stamps/route.sha256
	$(call router_step,eco/eco_metal_route.tcl,$(ECO4_FLOW)/logs/eco_route.log,FLOW_DIR=$(ECO4_FLOW) \
	    ECO_SCRATCH_DEF=$(ECO4_WORK)/scratch.def ECO_SCRATCH_ROUTED=$@ ECO_LAYERS="$(ECO4_LAYERS)")

$(ECO4_WORK)/routed.def: $(ECO4_WORK)/scratch_routed.def $(ECO4_WORK)/cut.def $(ECO4_WORK)/plan.txt
	python3 scripts/eco_metal.py splice --cut $(ECO4_WORK)/cut.def --routed $< --plan $(ECO4_WORK)/plan.txt \
	    --lef $(ECO4_LEF) --out $@

$(ECO4_FLOW)/stamps/eco.sha256: FORCE $(ECO4_WORK)/routed.def $(ECO4_WORK)/eco4_before.txt $(ECO4_WORK)/eco4_changes.txt \
                                 $(ECO4_START)/reports/scan_chains.txt eco/eco4_framing.tcl eco/eco_lib.tcl $(CORNER_FILES)
	$(STAMP)
$(ECO4_FLOW)/6_final.odb: $(ECO4_FLOW)/stamps/eco.sha256
	$(call router_step,eco/eco4_framing.tcl,$(ECO4_FLOW)/logs/eco.log,FLOW_DIR=$(ECO4_FLOW) ECO_PHASE=finish \
	    ECO_ROUTED_DEF=$(ECO4_WORK)/routed.def ECO_START_CHAINS=$(ECO4_START)/reports/scan_chains.txt \
	    ECO_BEFORE=$(ECO4_WORK)/eco4_before.txt ECO_CHANGES=$(ECO4_WORK)/eco4_changes.txt ECO_LEAF_LIMIT=$(ECO_LEAF_LIMIT))
$(ECO4_FLOW)/6_final.def $(ECO4_FLOW)/6_final.v $(ECO4_FLOW)/reports/scan_chains.txt \
    $(ECO4_FLOW)/reports/eco.rpt: $(ECO4_FLOW)/6_final.odb ;

# Layers whose wires or vias differ from the start, each a new mask
$(ECO4_FLOW)/reports/eco_layers.txt: $(ECO4_FLOW)/6_final.def $(ECO4_START)/6_final.def scripts/eco_metal.py
	python3 scripts/eco_metal.py layers --start $(ECO4_START)/6_final.def --final $< --lef $(ECO4_LEF) --report $@

$(ECO4_FLOW)/stamps/gds.sha256: private STAMP_VALUES = $(STREAMER_VERSION)
$(ECO4_FLOW)/stamps/gds.sha256: FORCE $(ECO4_FLOW)/6_final.def flow/gds.py flow/settings.mk tools/tools.mk
	$(STAMP)
$(ECO4_FLOW)/6_final.gds: $(ECO4_FLOW)/stamps/gds.sha256
	$(call stream_step,$(ECO4_FLOW)/6_final.def,$@,$(ECO4_FLOW)/logs/gds.log)

# Steps on their own, while working on the stage
.PHONY: metal-synth metal-edit metal-route
metal-synth: $(ECO4_FLOW)/1_synth.v
metal-edit: $(ECO4_WORK)/eco4_changes.txt
metal-route: $(ECO4_WORK)/routed.def

metal-change: $(ECO4_FLOW)/1_synth.v $(ECO4_FLOW)/6_final.def $(ECO4_FLOW)/6_final.gds $(ECO4_FLOW)/reports/eco_layers.txt

endif

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

ECO4_PICTURE      := runs/afft_1024_eco4_change.png
ECO4_PICTURE_AREA := 0 560 1820 1160

$(ECO4_PICTURE): $(ECO4_FLOW)/6_final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef $(KIT_VIEWS)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	    --nets 'eco4_*' u_input.stream_framing u_regs.framing_flag --area $(ECO4_PICTURE_AREA) --scale 2 --out $@

.PHONY: eco4-picture
eco4-picture: $(ECO4_PICTURE)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The spare sites that the stage takes. The floorplan check holds their flops to logic-driven data and reset,
# and every other site's flop to its ties.
ECO4_USED_SITES := band_4_2 band_0_2

# The check must reject the derivative's own routed design with a site named as used, whose flop is tied
ECO4_SPARES_SELFTEST := $(ECO4_HOME)/spares_selftest

.PHONY: eco4-spares-selftest
eco4-spares-selftest: $(D1024_FLOW)/6_final.def
	@mkdir -p $(ECO4_SPARES_SELFTEST)
	python3 scripts/check_floorplan.py --settings flow/settings.mk $(D1024_SETTINGS_MK) \
	    --floorplan $(D1024_FLOW)/2_1_floorplan.def --placed $< --used-sites band_4_3 \
	    > $(ECO4_SPARES_SELFTEST)/tied.log; test $$? -eq 1
	grep -q 'FAIL spare flop spare_band_4_3_flop of a used site has D on .*, which no logic drives' \
	    $(ECO4_SPARES_SELFTEST)/tied.log
	@echo "eco4-spares-selftest: a used site whose flop is still tied was rejected"

# The derivative's gate check, with its eight staging rows, and its latency check against the stepping
ECO4_CHECK_DIR := $(ECO4_HOME)/gate_check

$(eval $(call d1024_gate_check_rules,eco4,$(ECO4_SRC),$(ECO4_RTL),$(ECO4_CHECK_DIR)))
$(eval $(call latency_check_rules,eco4,$(ECO4_SRC),$(ECO4_RTL),$(ECO4_HOME)/latency,$(D1024_SRAM_MODEL)))

# The sign-off power check alone on the revision and on the derivative, summed by cell kind, register group and
# clock tree against each other (make eco4-power after make eco4)
ECO4_POWER_DIR       := $(ECO4_HOME)/signoff-power
ECO4_D1024_POWER_DIR := $(ECO4_HOME)/signoff-power-d1024

$(ECO4_D1024_POWER_DIR)/power/instances.tsv: $(D1024_FLOW)/6_final.def $(D1024_SRC)/design.json
	$(SIGNOFF) run signoff/$(D1024).toml --only power --out $(ECO4_D1024_POWER_DIR) -j $(THREADS)

.PHONY: eco4-power
eco4-power: eco4 $(ECO4_D1024_POWER_DIR)/power/instances.tsv
	$(SIGNOFF) run signoff/$(ECO4).toml --only power --out $(ECO4_POWER_DIR) -j $(THREADS)
	python3 scripts/power_groups.py $(ECO4_POWER_DIR)/power/instances.tsv --netlist $(ECO4_FLOW)/6_final.v \
	    --before $(ECO4_D1024_POWER_DIR)/power/instances.tsv --before-netlist $(D1024_FLOW)/6_final.v \
	    | tee $(ECO4_POWER_DIR)/groups.txt

# The input slice against ECO 3's: the new cause flop adds an output and leaves every other one as it was
ECO4_INPUT_DIR := $(ECO4_HOME)/input_compare

.PHONY: eco4-input-compare eco4-input-compare-selftest
$(ECO4_INPUT_DIR)/obj/compare: $(ECO4_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv
	$(call input_compare_build,$(ECO4_SRC)/rtl/afft_input.sv,$(ECO4_INPUT_DIR),$(ECO4_SRC))

eco4-input-compare: $(ECO4_INPUT_DIR)/obj/compare
	$(call input_compare_runs,eco4-input-compare,$<,$(ECO4_INPUT_DIR))

$(ECO4_INPUT_DIR)_selftest/obj/compare: $(ECO4_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv lp/lp.mk
	@mkdir -p $(ECO4_INPUT_DIR)_selftest
	sed '/assign copy_load /s/copy_open & $(LP_COMPARE_TERM)/copy_open \& (config_stale | commit_seen)/' $(ECO4_SRC)/rtl/afft_input.sv \
	    > $(ECO4_INPUT_DIR)_selftest.sv
	! cmp -s $(ECO4_SRC)/rtl/afft_input.sv $(ECO4_INPUT_DIR)_selftest.sv
	$(call input_compare_build,$(ECO4_INPUT_DIR)_selftest.sv,$(ECO4_INPUT_DIR)_selftest,$(ECO4_SRC))

eco4-input-compare-selftest: $(ECO4_INPUT_DIR)_selftest/obj/compare
	$(call input_compare_selftest_run,eco4-input-compare-selftest,$<,$(ECO4_INPUT_DIR)_selftest)

# The multiplexers kept behind the gates, on the revision's synthesized netlist; the selftest is the
# derivative's, on the same survivor
.PHONY: eco4-mux-check
eco4-mux-check: $(ECO4_FLOW)/1_synth.v
	$(call mux_check,$<)

# The revision's own checks in the whole sign-off, besides the base's four-state, former gate, scan shift,
# clock and floorplan checks
ECO4_CHECKS := eco4-framing eco4-framing-mutants eco4-gate-check eco4-gate-check-selftest eco4-gate-check-row-selftest \
               eco4-gate-check-pipe-selftest \
               eco4-latency-check eco4-latency-check-selftest eco4-input-compare eco4-input-compare-selftest \
               eco4-mux-check eco4-spares-selftest

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The revision's patched copy, its bench's directed run on it and on the derivative, and the mutants
.PHONY: eco4-ci
eco4-ci: eco4-framing eco4-framing-mutants
