# ----------------------------------------------------------------------------
# Makefile    Build targets of afft
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include flow/settings.mk
# A layout's own settings, read after the base's (the speed grade's and the derivative's flows set it)
LAYOUT_SETTINGS ?=
ifneq ($(LAYOUT_SETTINGS),)
include $(LAYOUT_SETTINGS)
endif
# The base's pins take the released abstract's shapes, which every later layout of the outline keeps. A
# layout's own settings may name another table.
export PIN_PLACES ?= flow/afft_pins.txt

include tools/tools.mk
include tools/simulator.mk
include verify.mk

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

FLOW_DIR    ?= build/flow
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC    ?= constraints/afft_flow.sdc
TIMING_SDC  ?= constraints/afft_func.sdc
SDC_FILES   := $(FLOW_SDC) constraints/afft_common.sdc
PICTURE     ?= runs/afft_placed.png
PICTURE_DEF ?= $(FLOW_DIR)/3_2_place_detail.def
PICTURE_RESOLUTION ?= 3.77
SIGNOFF_CONFIG ?= signoff/afft.toml
ROUTED_PICTURE ?= runs/afft_routed.png
ROUTED_PICTURE_RESOLUTION ?= 4.5
FEEDS          ?= signoff/afft_feeds.toml

export FLOW_DIR FLOW_SDC TIMING_SDC PICTURE PICTURE_DEF PICTURE_RESOLUTION

STAMPS      := $(FLOW_DIR)/stamps
LOGS        := $(FLOW_DIR)/logs
STAGE_FILES := flow/setup.tcl flow/settings.mk $(LAYOUT_SETTINGS) tools/tools.mk $(SDC_FILES) $(STAMPS)/versions.txt
CORNER_FILES := flow/corners.tcl $(STAGE_FILES)

.PHONY: synth synth-units floorplan place timing picture flow-ci equivalence early check-floorplan check-floorplan-selftest
.PHONY: check-spares-selftest check-pins-selftest congestion-map route-groups
.PHONY: scan cts route gds routed-picture feeds signoff-flow scan-sim scan-sim-selftest clock-report equivalence-final

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
place:     $(FLOW_DIR)/3_2_place_detail.odb
timing:    $(FLOW_DIR)/reports/timing.rpt
picture:   $(PICTURE)
scan:      $(FLOW_DIR)/3_3_scan_stitch.odb
cts:       $(FLOW_DIR)/4_1_cts.odb
route:     $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def
gds:       $(FLOW_DIR)/6_final.gds
routed-picture: $(ROUTED_PICTURE)
feeds:     $(FEEDS)

# Everything that the sign-off configuration reads
signoff-flow: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FEEDS)

flow-ci: $(FLOW_DIR)/3_1_place_global.odb

# Each stage is redone when the content of its inputs changes, not their dates: a stamp holds the sum of
# the inputs, and of the make variables in STAMP_VALUES, and is rewritten only when that sum changes
STAMP = @mkdir -p $(@D); sum=$$({ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_VALUES)"; } | sha256sum | cut -c1-64); \
        [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

$(STAMPS)/versions.txt: FORCE
	@mkdir -p $(@D)
	@[ "$(TOOL_VERSIONS)" = "$(strip $(RECORDED_VERSIONS))" ] || echo "tools: installed: $(TOOL_VERSIONS)"
	@echo "$(TOOL_VERSIONS)" | cmp -s - $@ || echo "$(TOOL_VERSIONS)" > $@

$(STAMPS)/synth.sha256: FORCE $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(STAMPS)/versions.txt
	$(STAMP)
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sha256
	$(call synthesis_step,$(RTL_FILES),$(FLOW_SDC),$@,$(FLOW_DIR)/reports/synth,$(LOGS)/synth.log)

# Cells by top-level unit, from a second synthesis that keeps the modules; the flow does not use it
UNITS_DIR := $(FLOW_DIR)/reports/synth_units
synth-units: $(UNITS_DIR)/synth_units.txt
$(STAMPS)/synth_units.sha256: FORCE $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) $(STAMPS)/versions.txt
	$(STAMP)
$(UNITS_DIR)/synth_units.txt: $(STAMPS)/synth_units.sha256
	$(call synthesis_step,$(RTL_FILES),$(FLOW_SDC),$(UNITS_DIR)/1_synth_units.v,$(UNITS_DIR),$(LOGS)/synth_units.log,1)

$(STAMPS)/floorplan.sha256: FORCE $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call router_step,flow/floorplan.tcl,$(LOGS)/floorplan.log)

$(STAMPS)/scan_swap.sha256: FORCE $(FLOW_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/2_2_scan.odb: $(STAMPS)/scan_swap.sha256
	$(call router_step,flow/scan_swap.tcl,$(LOGS)/scan_swap.log)

$(STAMPS)/pdn.sha256: FORCE $(FLOW_DIR)/2_2_scan.odb flow/pdn.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/2_3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call router_step,flow/pdn.tcl,$(LOGS)/pdn.log)

$(STAMPS)/place_global.sha256: FORCE $(FLOW_DIR)/2_3_pdn.odb flow/place_global.tcl $(PIN_PLACES) $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/3_1_place_global.odb: $(STAMPS)/place_global.sha256
	$(call router_step,flow/place_global.tcl,$(LOGS)/place_global.log)

$(STAMPS)/place_detail.sha256: FORCE $(FLOW_DIR)/3_1_place_global.odb flow/place_detail.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/3_2_place_detail.odb: $(STAMPS)/place_detail.sha256
	$(call router_step,flow/place_detail.tcl,$(LOGS)/place_detail.log)

$(STAMPS)/scan_stitch.sha256: FORCE $(FLOW_DIR)/3_2_place_detail.odb flow/scan_stitch.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/3_3_scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call router_step,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log)

$(STAMPS)/cts.sha256: FORCE $(FLOW_DIR)/3_3_scan_stitch.odb flow/cts.tcl $(CORNER_FILES)
	$(STAMP)
$(FLOW_DIR)/4_1_cts.odb: $(STAMPS)/cts.sha256
	$(call router_step,flow/cts.tcl,$(LOGS)/cts.log)

$(STAMPS)/spares.sha256: FORCE $(FLOW_DIR)/4_1_cts.odb flow/spares.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/4_2_spares.odb: $(STAMPS)/spares.sha256
	$(call router_step,flow/spares.tcl,$(LOGS)/spares.log)

$(STAMPS)/global_route.sha256: FORCE $(FLOW_DIR)/4_2_spares.odb flow/global_route.tcl $(CORNER_FILES)
	$(STAMP)
$(FLOW_DIR)/5_1_global_route.odb: $(STAMPS)/global_route.sha256
	$(call router_step,flow/global_route.tcl,$(LOGS)/global_route.log)

$(STAMPS)/detail_route.sha256: FORCE $(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl $(CORNER_FILES)
	$(STAMP)
$(FLOW_DIR)/5_2_detail_route.odb: $(STAMPS)/detail_route.sha256
	$(call router_step,flow/detail_route.tcl,$(LOGS)/detail_route.log)

$(STAMPS)/final.sha256: FORCE $(FLOW_DIR)/5_2_detail_route.odb flow/final.tcl $(CORNER_FILES)
	$(STAMP)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/final.sha256
	$(call router_step,flow/final.tcl,$(LOGS)/final.log)

# KLayout puts the kit's cell and macro layouts in place of their LEF views
$(STAMPS)/gds.sha256: private STAMP_VALUES = $(STREAMER_VERSION)
$(STAMPS)/gds.sha256: FORCE $(FLOW_DIR)/6_final.def flow/gds.py flow/settings.mk tools/tools.mk
	$(STAMP)
$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds.sha256
	$(call stream_step,$(FLOW_DIR)/6_final.def,$@,$(LOGS)/gds.log)

$(FLOW_DIR)/2_1_floorplan.def: $(FLOW_DIR)/2_1_floorplan.odb ;
$(FLOW_DIR)/3_1_place_global.v: $(FLOW_DIR)/3_1_place_global.odb ;
$(FLOW_DIR)/3_2_place_detail.def: $(FLOW_DIR)/3_2_place_detail.odb ;
$(FLOW_DIR)/3_3_scan_stitch.def $(FLOW_DIR)/3_3_scan_stitch.v: $(FLOW_DIR)/3_3_scan_stitch.odb ;
$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/3_3_scan_stitch.odb ;
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb ;

# Feed points of the parent's straps on the block's straps, for the IR-drop check; the file is committed
$(FEEDS): $(FLOW_DIR)/6_final.def scripts/power_feeds.py
	python3 scripts/power_feeds.py --def $< --layer $(SUPPLY_LAYER_TOP) --out $@

$(STAMPS)/timing.sha256: FORCE $(FLOW_DIR)/3_2_place_detail.odb flow/report_timing.tcl $(TIMING_SDC) $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/reports/timing.rpt: $(STAMPS)/timing.sha256
	$(call router_step,flow/report_timing.tcl,$(LOGS)/report_timing.log)

# The picture is committed, so it stays under 300 kB
$(STAMPS)/picture.sha256: private STAMP_VALUES = $(PICTURE) $(PICTURE_RESOLUTION)
$(STAMPS)/picture.sha256: FORCE $(PICTURE_DEF) flow/picture.tcl $(STAGE_FILES)
	$(STAMP)
$(PICTURE): $(STAMPS)/picture.sha256
	$(call viewer_step,flow/picture.tcl,$(LOGS)/picture.log)
	@test $$(stat -c %s $@) -lt 300000 || { echo "picture: $@ is 300 kB or more"; exit 1; }

# The routed picture is drawn coarser than the placed one, since wires fill it
$(STAMPS)/routed_picture.sha256: private STAMP_VALUES = $(ROUTED_PICTURE) $(ROUTED_PICTURE_RESOLUTION)
$(STAMPS)/routed_picture.sha256: FORCE $(FLOW_DIR)/6_final.def flow/picture.tcl $(STAGE_FILES)
	$(STAMP)
$(ROUTED_PICTURE): private export PICTURE = $(ROUTED_PICTURE)
$(ROUTED_PICTURE): private export PICTURE_DEF = $(FLOW_DIR)/6_final.def
$(ROUTED_PICTURE): private export PICTURE_RESOLUTION = $(ROUTED_PICTURE_RESOLUTION)
$(ROUTED_PICTURE): $(STAMPS)/routed_picture.sha256
	$(call viewer_step,flow/picture.tcl,$(LOGS)/routed_picture.log)
	@test $$(stat -c %s $@) -lt 300000 || { echo "picture: $@ is 300 kB or more"; exit 1; }

# Global routes' demand against the adjusted track capacity, with the router's overflowing gcell edges; the
# map of each attempt at a new outline is committed with its run record
CONGESTION_MAP ?= $(FLOW_DIR)/reports/congestion_map.png
congestion-map: $(CONGESTION_MAP)
$(STAMPS)/route_guides.sha256: FORCE $(FLOW_DIR)/5_1_global_route.odb flow/route_guides.tcl $(STAGE_FILES)
	$(STAMP)
$(FLOW_DIR)/reports/route_guides.txt: $(STAMPS)/route_guides.sha256
	$(call router_step,flow/route_guides.tcl,$(LOGS)/route_guides.log)
$(FLOW_DIR)/5_1_global_route.def: $(FLOW_DIR)/reports/route_guides.txt ;
$(CONGESTION_MAP): $(FLOW_DIR)/reports/route_guides.txt $(FLOW_DIR)/5_1_global_route.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $< --def $(FLOW_DIR)/5_1_global_route.def \
	    --overflow $(FLOW_DIR)/reports/congestion_repair.rpt --adjustments "$(ROUTE_ADJUSTMENTS)" --pitch 0.48 0.42 \
	    --macro-lef $(KIT_VIEWS)/lef/$(MACRO_MASTER).lef --out $@ | tee $(FLOW_DIR)/reports/congestion_map.txt

# Worst setup path of each read path group on the global routes, recorded with each attempt's congestion map
route-groups: $(FLOW_DIR)/reports/groups.rpt
$(STAMPS)/route_groups.sha256: FORCE $(FLOW_DIR)/5_1_global_route.odb flow/report_groups.tcl $(CORNER_FILES)
	$(STAMP)
$(FLOW_DIR)/reports/groups.rpt: $(STAMPS)/route_groups.sha256
	$(call router_step,flow/report_groups.tcl,$(LOGS)/route_groups.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The own checks of the routed design take the flow folder of a revision; a late change keeps the base's
# floorplan
CHECK_FLOW ?= $(FLOW_DIR)

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.mk $(LAYOUT_SETTINGS) \
                  --floorplan $(FLOW_DIR)/2_1_floorplan.def

# The routed design, with its scan chains and clock tree
# A late change names the spare sites that it used (SPARE_USED_SITES), and one that added flops its stage's
# change list (ADDED_FLOPS), since those flops join the clock leaves kept for them
check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(CHECK_FLOW)/6_final.def $(ADDED_FLOPS)
	$(FLOORPLAN_CHECK) --placed $(CHECK_FLOW)/6_final.def $(if $(SPARE_USED_SITES),--used-sites $(SPARE_USED_SITES)) \
	    $(if $(ADDED_FLOPS),--added-flops $(ADDED_FLOPS))

# The check must reject, as a fault (exit 1) and not as an input that it cannot read (exit 2), a routed
# design with one north macro flipped, one with a flop cut out of a scan chain, and the stitched design
# before its clock tree, whose late-change flops sit on one wide gated clock net
SELFTEST_DIR := $(FLOW_DIR)/selftest
check-floorplan-selftest: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def $(FLOW_DIR)/3_3_scan_stitch.def
	@mkdir -p $(SELFTEST_DIR)
	sed '0,/\( $(MACRO_MASTER) + [A-Z]* ( [0-9]* [0-9]* )\) N ;/s//\1 FN ;/' \
	    $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/flipped.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/flipped.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/flipped.def > $(SELFTEST_DIR)/flipped.log; test $$? -eq 1
	grep -q 'FAIL macro .* is in MY' $(SELFTEST_DIR)/flipped.log
	sed '0,/ ( [^ ()]* SCD )/s///' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/cut_chain.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/cut_chain.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/cut_chain.def > $(SELFTEST_DIR)/cut_chain.log; test $$? -eq 1
	grep -q 'FAIL scan chain [0-9]: after [0-9]* flops its scan path reaches 0 scan pins' $(SELFTEST_DIR)/cut_chain.log
	$(FLOORPLAN_CHECK) --placed $(FLOW_DIR)/3_3_scan_stitch.def > $(SELFTEST_DIR)/no_tree.log; test $$? -eq 1
	grep -q 'FAIL flop .* is clocked by .*, which no clock buffer drives' $(SELFTEST_DIR)/no_tree.log
	@echo "check-floorplan-selftest: the flipped macro, the cut chain and the missing clock leaves were rejected"

# With spare sites across the band (the speed grade's and the derivative's settings), the check must also reject
# the routed design with the cells of one site cut out, with one site's flop taken off its clock leaf, with one cut
# out of its scan chain, and with the data input of one read capture flop cut
check-spares-selftest: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def
	@mkdir -p $(SELFTEST_DIR)
	sed '/^ *- spare_band_4_0_/d' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/no_site.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/no_site.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/no_site.def > $(SELFTEST_DIR)/no_site.log; test $$? -eq 1
	grep -q 'FAIL spare site band_4_0 at .* has no placed cells' $(SELFTEST_DIR)/no_site.log
	grep -q 'FAIL cell .* um from the nearest spare site, more than' $(SELFTEST_DIR)/no_site.log
	sed 's/ ( spare_band_4_1_flop CLK )//' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/no_leaf.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/no_leaf.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/no_leaf.def > $(SELFTEST_DIR)/no_leaf.log; test $$? -eq 1
	grep -q 'FAIL spare flop spare_band_4_1_flop is clocked by .*, which is no clock leaf of clk' $(SELFTEST_DIR)/no_leaf.log
	sed 's/ ( spare_band_4_1_flop SCD )//' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/no_chain.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/no_chain.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/no_chain.def > $(SELFTEST_DIR)/no_chain.log; test $$? -eq 1
	grep -q 'FAIL spare flop spare_band_4_1_flop is on no scan chain' $(SELFTEST_DIR)/no_chain.log
	sed 's/ ( u_corner_turn.capture_data\\\[0\\\]\\\[0\\\]$$_DFF[A-Z_]* D )//' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/no_capture.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/no_capture.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/no_capture.def > $(SELFTEST_DIR)/no_capture.log; test $$? -eq 1
	grep -q 'FAIL read data u_corner_turn.u_sram_h0_c0.u_macro/A_DOUT.* reaches no flop' $(SELFTEST_DIR)/no_capture.log
	@echo "check-spares-selftest: the missing site, the flop off its leaf, the flop off its chain and the cut read capture were rejected"

# With a pin table (the layouts that drop into a released slot), the check must reject the routed design with
# the clock pin moved by one Metal3 track
check-pins-selftest: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def
	@test -n "$(PIN_PLACES)" || { echo "check-pins-selftest: this layout has no pin table"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	awk '$$1 == "-" && $$2 == "clk" { pin = 1 } pin && $$1 == "+" && $$2 == "PLACED" { $$5 += 420; pin = 0; $$0 = "        " $$0 } \
	    { print }' $(FLOW_DIR)/6_final.def > $(SELFTEST_DIR)/moved_pin.def
	! cmp -s $(FLOW_DIR)/6_final.def $(SELFTEST_DIR)/moved_pin.def
	$(FLOORPLAN_CHECK) --placed $(SELFTEST_DIR)/moved_pin.def > $(SELFTEST_DIR)/moved_pin.log; test $$? -eq 1
	grep -q '^FAIL pin clk is .*, its table gives ' $(SELFTEST_DIR)/moved_pin.log
	@echo "check-pins-selftest: the clock pin moved off its table's shape was rejected"

# ----------------------------------------------------------------------------
# Scan shift and clock reports
# ----------------------------------------------------------------------------

SCAN_SIM_NETLIST ?= $(CHECK_FLOW)/6_final.v
SCAN_SIM_DIR     := $(CHECK_FLOW)/scan_sim
CELL_MODELS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_MODELS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(MACRO_MASTER).v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SIM = python3 scripts/scan_shift_sim.py --netlist $(SCAN_SIM_NETLIST) --chains $(CHECK_FLOW)/reports/scan_chains.txt \
           --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

# Every chain must give its pattern back after its length
scan-sim: $(SCAN_SIM_NETLIST) $(CHECK_FLOW)/reports/scan_chains.txt
	$(SCAN_SIM) --work $(SCAN_SIM_DIR)/shift
	$(call simulation_step,$(SCAN_SIM_DIR)/shift/files.f,scan_shift_tb,$(SCAN_SIM_DIR)/shift/sim.log) \
	    || { tail -12 $(SCAN_SIM_DIR)/shift/sim.log; exit 1; }
	@grep 'scan shift: chain' $(SCAN_SIM_DIR)/shift/sim.log
	@test $$(grep -c 'scan shift: chain [0-7] on [a-z_]* passes' $(SCAN_SIM_DIR)/shift/sim.log) -eq 8

# A copy of the netlist with one flop bypassed in chain 3 must fail on that chain, and only there
scan-sim-selftest: $(SCAN_SIM_NETLIST) $(CHECK_FLOW)/reports/scan_chains.txt
	$(SCAN_SIM) --work $(SCAN_SIM_DIR)/cut --cut 3
	! $(call simulation_step,$(SCAN_SIM_DIR)/cut/files.f,scan_shift_tb,$(SCAN_SIM_DIR)/cut/sim.log)
	@grep 'scan shift: chain' $(SCAN_SIM_DIR)/cut/sim.log
	@grep -q 'scan shift: chain 3 on clk fails' $(SCAN_SIM_DIR)/cut/sim.log
	@test $$(grep -c 'scan shift: chain [0-7] on [a-z_]* passes' $(SCAN_SIM_DIR)/cut/sim.log) -eq 7
	@echo "scan-sim-selftest: the cut chain failed"

# Insertion, skew and inter-clock slack, one corner a session
CLOCK_STAGE   ?= 6_final
CLOCK_CORNERS := slow typ fast
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_FLOW)/reports/clock_$(corner).rpt)

$(CHECK_FLOW)/reports/clock_%.rpt: $(CHECK_FLOW)/$(CLOCK_STAGE).odb scripts/clock_report.tcl $(CORNER_FILES) $(TIMING_SDC)
	@mkdir -p $(@D)
	$(call router_step,scripts/clock_report.tcl,$(CHECK_FLOW)/logs/clock_$*.log,FLOW_DIR=$(CHECK_FLOW) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	    CLOCK_REPORT_REGISTERS="$(CLOCK_REPORT_REGISTERS)")

equivalence: $(FLOW_DIR)/3_1_place_global.odb
	$(call equivalence_step,$(RTL_FILES),$(FLOW_DIR)/3_1_place_global.v,$(FLOW_DIR)/reports/synth/stages,$(FLOW_DIR)/equivalence)

# The routed netlist, with its scan chains, clock trees, spares and repairs
equivalence-final: $(FLOW_DIR)/6_final.v
	$(call equivalence_step,$(RTL_FILES),$(FLOW_DIR)/6_final.v,$(FLOW_DIR)/reports/synth/stages,$(FLOW_DIR)/equivalence_final)

EARLY_OUT ?= build/signoff-early
early: $(FLOW_DIR)/3_2_place_detail.def
	$(call early_step,$(SIGNOFF_CONFIG),$<,$(EARLY_OUT))

# Late changes and hand-off views, after the base flow whose files they start from
include eco/eco.mk
include handoff.mk
include grade/grade.mk
include narrow/narrow.mk
include lp/lp.mk
include d1024/d1024.mk
include eco/eco4.mk
include fill.mk
include supply.mk
