# ----------------------------------------------------------------------------
# fill.mk    Timing cost of the SoC's metal fill
# ----------------------------------------------------------------------------

# Included after handoff.mk and grade/grade.mk, whose corner factors and constraints it uses. A copy of a
# revision's routed layout takes the kit's metal fill and is extracted and timed, in functional and in shift
# mode, as the layout without it: make fill-cost FILL_REVISION=afft_eco3 (or afft_150, afft_narrow, afft_lp,
# afft_1024, afft_1024_eco4).

FILL_REVISION ?= afft_eco3
FILL_HOME     := build/fill/$(FILL_REVISION)
FILL_LOGS     := $(FILL_HOME)/logs
FILL_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Flow folder and the constraints of each mode of each revision. The grade's shift mode has a file of its own,
# which grade.mk names only in GRADE_MODE_SDC.
fill_flow_afft_eco3         := $(HANDOFF_ECO3_FLOW)
fill_func_sdc_afft_eco3     := constraints/afft_func.sdc
fill_func_sdcs_afft_eco3    := constraints/afft_func.sdc constraints/afft_common.sdc
fill_shift_sdc_afft_eco3    := constraints/afft_shift.sdc
fill_shift_sdcs_afft_eco3   := constraints/afft_shift.sdc constraints/afft_common.sdc
fill_flow_afft_150          := $(GRADE_FLOW)
fill_func_sdc_afft_150      := $(GRADE_FUNC_SDC)
fill_func_sdcs_afft_150     := $(GRADE_FUNC_SDC) $(GRADE_SDC_FILES)
fill_shift_sdc_afft_150     := constraints/afft_150_shift.sdc
fill_shift_sdcs_afft_150    := constraints/afft_150_shift.sdc constraints/afft_150_common.sdc $(GRADE_CLOCKS)
fill_flow_afft_narrow       := $(NARROW_FLOW)
fill_func_sdc_afft_narrow   := constraints/afft_func.sdc
fill_func_sdcs_afft_narrow  := constraints/afft_func.sdc constraints/afft_common.sdc
fill_shift_sdc_afft_narrow  := constraints/afft_shift.sdc
fill_shift_sdcs_afft_narrow := constraints/afft_shift.sdc constraints/afft_common.sdc
fill_flow_afft_lp           := $(LP_FLOW)
fill_func_sdc_afft_lp       := constraints/afft_func.sdc
fill_func_sdcs_afft_lp      := constraints/afft_func.sdc constraints/afft_common.sdc
fill_shift_sdc_afft_lp      := constraints/afft_shift.sdc
fill_shift_sdcs_afft_lp     := constraints/afft_shift.sdc constraints/afft_common.sdc
fill_flow_afft_1024         := $(D1024_FLOW)
fill_func_sdc_afft_1024     := constraints/afft_func.sdc
fill_func_sdcs_afft_1024    := constraints/afft_func.sdc constraints/afft_common.sdc
fill_shift_sdc_afft_1024    := constraints/afft_shift.sdc
fill_shift_sdcs_afft_1024   := constraints/afft_shift.sdc constraints/afft_common.sdc
fill_flow_afft_1024_eco4         := $(ECO4_FLOW)
fill_func_sdc_afft_1024_eco4     := constraints/afft_func.sdc
fill_func_sdcs_afft_1024_eco4    := constraints/afft_func.sdc constraints/afft_common.sdc
fill_shift_sdc_afft_1024_eco4    := constraints/afft_shift.sdc
fill_shift_sdcs_afft_1024_eco4   := constraints/afft_shift.sdc constraints/afft_common.sdc

FILL_FLOW  := $(fill_flow_$(FILL_REVISION))
FILL_MODES := func shift
ifeq ($(FILL_FLOW),)
$(error fill: no layout is known for FILL_REVISION=$(FILL_REVISION); use afft_eco3, afft_150, afft_narrow, afft_lp, afft_1024 or afft_1024_eco4)
endif
$(foreach mode,$(FILL_MODES),$(if $(wildcard $(fill_$(mode)_sdc_$(FILL_REVISION))),,\
    $(error fill: no $(mode) mode constraints for FILL_REVISION=$(FILL_REVISION))))

# Setup is timed at the slow corner and hold at the fast one, each with sign-off's capacitance factor
FILL_CAP_SCALE := $(filter slow:% fast:%,$(HANDOFF_CAP_SCALE))
FILL_CORNERS   := slow fast
FILL_FILES     := flow/setup.tcl flow/corners.tcl flow/settings.mk tools/tools.mk $(STAMPS)/versions.txt

# The routed layout is taken as it stands, by the sum of its files, so that the study never starts a rebuild of
# a released revision or of a grade whose flow runs in a make of its own
FILL_LAYOUT := $(FILL_FLOW)/6_final.odb $(FILL_FLOW)/6_final.gds

# Die size in um, from the copy's DEF
fill_die = $$(awk '$$1 == "UNITS" { units = $$4 } \
                  $$1 == "DIEAREA" { print ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $(FILL_HOME)/plain.def)

.PHONY: fill-cost fill-cost-selftest

fill-cost: $(FILL_HOME)/report.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

$(FILL_HOME)/stamps/layout.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(FILL_LAYOUT); do \
	     [ -f $$file ] || { echo "fill: no $$file, so the revision must be built first"; exit 1; }; done
	@sum=$$(sha256sum $(FILL_LAYOUT) | sha256sum | cut -c1-64); \
	 [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

$(FILL_HOME)/fill_rules.json: scripts/fill_rules.py $(FILL_KIT_RULES)
	@mkdir -p $(@D)
	python3 scripts/fill_rules.py --kit $(FILL_KIT_RULES) --out $@

# The copy without fill (plain), the fill as the database's fill (bare) and as VSS wires (filled)
$(FILL_HOME)/stamps/insert.sha256: FORCE $(FILL_HOME)/stamps/layout.sha256 $(FILL_HOME)/fill_rules.json \
        flow/fill_insert.tcl $(FILL_FILES)
	$(STAMP)
$(FILL_HOME)/filled.def: $(FILL_HOME)/stamps/insert.sha256
	$(call router_step,flow/fill_insert.tcl,$(FILL_LOGS)/insert.log,FLOW_DIR=$(FILL_FLOW) FILL_DIR=$(FILL_HOME) \
	    FILL_RULES=$(FILL_HOME)/fill_rules.json)
	@grep '^fill_insert:' $(FILL_LOGS)/insert.log
$(FILL_HOME)/plain.def $(FILL_HOME)/bare.def $(FILL_HOME)/fill.txt: $(FILL_HOME)/filled.def ;

# ----------------------------------------------------------------------------
# Extraction and timing of each copy
# ----------------------------------------------------------------------------

# Sign-off's extraction, by the hand-off's own script
# $(call fill_extract,COPY)
define fill_extract
$(FILL_HOME)/stamps/extract_$(1).sha256: private STAMP_VALUES = $(FILL_CAP_SCALE)
$(FILL_HOME)/stamps/extract_$(1).sha256: FORCE $(FILL_HOME)/$(1).def flow/handoff_extract.tcl flow/settings.mk \
        tools/tools.mk
	$$(STAMP)
$(FILL_HOME)/$(1)/$(DESIGN)_slow.spef: private export HANDOFF_DEF = $(FILL_HOME)/$(1).def
$(FILL_HOME)/$(1)/$(DESIGN)_slow.spef: private export HANDOFF_SPEF_DIR = $(FILL_HOME)/$(1)
$(FILL_HOME)/$(1)/$(DESIGN)_slow.spef: private export HANDOFF_CAP_SCALE := $(FILL_CAP_SCALE)
$(FILL_HOME)/$(1)/$(DESIGN)_slow.spef: $(FILL_HOME)/stamps/extract_$(1).sha256
	@mkdir -p $$(@D)
	$$(call viewer_step,flow/handoff_extract.tcl,$(FILL_LOGS)/extract_$(1).log)
	@grep '^handoff_extract:' $(FILL_LOGS)/extract_$(1).log
$(FILL_HOME)/$(1)/$(DESIGN)_fast.spef: $(FILL_HOME)/$(1)/$(DESIGN)_slow.spef ;
endef

# $(call fill_timing,COPY,MODE,CORNER)
define fill_timing
$(FILL_HOME)/stamps/timing_$(1)_$(2)_$(3).sha256: FORCE $(FILL_HOME)/stamps/layout.sha256 \
        $(FILL_HOME)/$(1)/$(DESIGN)_$(3).spef flow/fill_timing.tcl flow/handoff_ports.tcl \
        $(fill_$(2)_sdcs_$(FILL_REVISION)) $(FILL_FILES)
	$$(STAMP)
$(FILL_HOME)/$(1)/timing_$(2)_$(3).txt: $(FILL_HOME)/stamps/timing_$(1)_$(2)_$(3).sha256
	$$(call router_step,flow/fill_timing.tcl,$(FILL_LOGS)/timing_$(1)_$(2)_$(3).log,FLOW_DIR=$(FILL_FLOW) \
	    FILL_REVISION=$(FILL_REVISION) FILL_COPY=$(1) FILL_MODE=$(2) FILL_CORNER=$(3) \
	    FILL_SPEF=$(FILL_HOME)/$(1)/$(DESIGN)_$(3).spef FILL_SDC=$(fill_$(2)_sdc_$(FILL_REVISION)) FILL_REPORT=$$@)
endef

$(foreach copy,plain filled bare,$(eval $(call fill_extract,$(copy))))
$(foreach copy,plain filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
    $(eval $(call fill_timing,$(copy),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

$(FILL_HOME)/stamps/gds.sha256: FORCE $(FILL_HOME)/stamps/layout.sha256 $(FILL_HOME)/fill.txt scripts/fill_gds.py
	$(STAMP)
$(FILL_HOME)/filled.gds: $(FILL_HOME)/stamps/gds.sha256
	$(STREAMER) scripts/fill_gds.py $(FILL_FLOW)/6_final.gds --fill $(FILL_HOME)/fill.txt --out $@.part \
	    > $(FILL_LOGS)/fill_gds.log 2>&1 || { cat $(FILL_LOGS)/fill_gds.log; exit 1; }
	mv $@.part $@

# $(call fill_density,COPY,GDS[,PREREQUISITES])
define fill_density
$(FILL_HOME)/stamps/density_$(1).sha256: FORCE $(FILL_HOME)/stamps/layout.sha256 $(3) $(FILL_HOME)/plain.def \
        scripts/layer_density.py
	$$(STAMP)
$(FILL_HOME)/density_$(1).txt: $(FILL_HOME)/stamps/density_$(1).sha256
	$(STREAMER) scripts/layer_density.py $(2) --die $$(fill_die) --threads $(THREADS) --out $$@.part \
	    > $(FILL_LOGS)/density_$(1).log 2>&1 || { cat $(FILL_LOGS)/density_$(1).log; exit 1; }
	mv $$@.part $$@
endef

$(eval $(call fill_density,plain,$(FILL_FLOW)/6_final.gds))
$(eval $(call fill_density,filled,$(FILL_HOME)/filled.gds,$(FILL_HOME)/filled.gds))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# $(call fill_compare,FILLED_SPEF_FOLDER,FILLED_TIMING_FOLDER,REPORT)
fill_compare = python3 scripts/fill_report.py --revision $(FILL_REVISION) --design $(DESIGN) \
    --layout $(FILL_LAYOUT) --layout-sum $(FILL_HOME)/stamps/layout.sha256 --fill $(FILL_HOME)/fill.txt \
    --density-plain $(FILL_HOME)/density_plain.txt --density-filled $(FILL_HOME)/density_filled.txt \
    --spef-plain $(FILL_HOME)/plain --spef-filled $(1) --timing-plain $(FILL_HOME)/plain \
    --timing-filled $(2) --modes $(FILL_MODES) --out $(3)

FILL_INPUTS := $(FILL_HOME)/fill.txt $(FILL_HOME)/density_plain.txt $(FILL_HOME)/density_filled.txt \
    $(foreach copy,plain filled,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
        $(FILL_HOME)/$(copy)/timing_$(mode)_$(corner).txt)))

# A failed comparison is kept as report.part. A layout rewritten by its own flow while the study ran leaves
# the copies out of step, so the run fails.
$(FILL_HOME)/report.txt: $(FILL_INPUTS) scripts/fill_report.py
	@sha256sum $(FILL_LAYOUT) | sha256sum | cut -c1-64 | cmp -s - $(FILL_HOME)/stamps/layout.sha256 \
	    || { echo "fill: $(FILL_FLOW) changed during the run, which must be made again"; exit 1; }
	$(call fill_compare,$(FILL_HOME)/filled,$(FILL_HOME)/filled,$(FILL_HOME)/report.part)
	mv $(FILL_HOME)/report.part $@

# The copy whose fill stays the database's own fill, which the extraction ignores, must fail as fill not seen
# (exit 1) at both corners, and on nothing else. Filled timing with a negative functional setup slack, and
# with a negative shift hold slack, must each fail as a margin that does not cover the fill.
fill-cost-selftest: $(FILL_HOME)/report.txt $(FILL_HOME)/bare/$(DESIGN)_slow.spef
	grep -E '^FILLS [1-9][0-9]* ;' $(FILL_HOME)/bare.def
	@mkdir -p $(FILL_HOME)/selftest
	$(call fill_compare,$(FILL_HOME)/bare,$(FILL_HOME)/filled,$(FILL_HOME)/selftest/report.txt) > /dev/null; test $$? -eq 1
	@grep '^FAIL' $(FILL_HOME)/selftest/report.txt
	grep -q '^FAIL fill not seen: the slow capacitance rises by 0.00%' $(FILL_HOME)/selftest/report.txt
	grep -q '^FAIL fill not seen: the fast capacitance rises by 0.00%' $(FILL_HOME)/selftest/report.txt
	test $$(grep -c '^FAIL' $(FILL_HOME)/selftest/report.txt) -eq 2
	rm -rf $(FILL_HOME)/selftest/short && cp -r $(FILL_HOME)/filled $(FILL_HOME)/selftest/short
	sed -i 's/^setup  *[0-9.]* /setup     -0.0100 /' $(FILL_HOME)/selftest/short/timing_func_slow.txt
	grep -q '^setup     -0.0100 ' $(FILL_HOME)/selftest/short/timing_func_slow.txt
	$(call fill_compare,$(FILL_HOME)/filled,$(FILL_HOME)/selftest/short,$(FILL_HOME)/selftest/short.txt) > /dev/null; \
	    test $$? -eq 1
	@grep '^FAIL' $(FILL_HOME)/selftest/short.txt
	grep -q '^FAIL the margin does not cover the fill: setup slack at slow is -0.0100 ns with fill in functional mode' \
	    $(FILL_HOME)/selftest/short.txt
	rm -rf $(FILL_HOME)/selftest/shift && cp -r $(FILL_HOME)/filled $(FILL_HOME)/selftest/shift
	sed -i 's/^hold  *[0-9.]* /hold      -0.0100 /' $(FILL_HOME)/selftest/shift/timing_shift_fast.txt
	grep -q '^hold      -0.0100 ' $(FILL_HOME)/selftest/shift/timing_shift_fast.txt
	$(call fill_compare,$(FILL_HOME)/filled,$(FILL_HOME)/selftest/shift,$(FILL_HOME)/selftest/shift.txt) > /dev/null; \
	    test $$? -eq 1
	@grep '^FAIL' $(FILL_HOME)/selftest/shift.txt
	grep -q '^FAIL the margin does not cover the fill: hold slack at fast is -0.0100 ns with fill in shift mode' \
	    $(FILL_HOME)/selftest/shift.txt
	test $$(grep -c '^FAIL' $(FILL_HOME)/selftest/shift.txt) -eq 1
	@echo "fill-cost-selftest: the fill that the extraction ignores was rejected as not seen, and a negative slack" \
	    "with fill as not covered, in functional setup and in shift hold"
