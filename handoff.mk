# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of each routed revision
# ----------------------------------------------------------------------------

# Included after the layout flow, whose stamps, stage files and router step it uses

HANDOFF_BASE_FLOW ?= build/flow
HANDOFF_ECO_FLOW  ?= build/eco2/flow
HANDOFF_HOME      := build/handoff
HANDOFF_WORK      := $(HANDOFF_HOME)/work
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift
HANDOFF_SDC       := constraints/afft_func.sdc constraints/afft_shift.sdc constraints/afft_common.sdc
HANDOFF_FILES     := flow/setup.tcl flow/corners.tcl flow/settings.mk tools/tools.mk $(STAMPS)/versions.txt
handoff_empty     :=
handoff_space     := $(handoff_empty) $(handoff_empty)

.PHONY: handoff handoff-lef-selftest

# ----------------------------------------------------------------------------
# Constraints of the timing models
# ----------------------------------------------------------------------------

# The models are written without input drivers, because the timer would count the driver into every
# arc of the model and the parent times its own
MODEL_SDC        := $(HANDOFF_WORK)/afft_func_model.sdc
MODEL_COMMON_SDC := $(HANDOFF_WORK)/afft_common_model.sdc

$(MODEL_COMMON_SDC): constraints/afft_common.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(MODEL_SDC): constraints/afft_func.sdc $(MODEL_COMMON_SDC)
	sed 's|^source constraints/afft_common.sdc$$|source $(MODEL_COMMON_SDC)|' $< > $@
	grep -q '^source $(MODEL_COMMON_SDC)$$' $@
	! grep -q set_driving_cell $@

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# Liberty and SPEF at one corner, in a run that loads only that corner
# $(call handoff_corner,REV,FLOW,CORNER)
define handoff_corner
$(HANDOFF_WORK)/$(1)/stamps/corner_$(3).sha256: FORCE $(2)/6_final.odb flow/handoff_views.tcl $(MODEL_SDC) \
        $(MODEL_COMMON_SDC) $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/lib/$(DESIGN)_$(3).lib: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_DIR=$(HANDOFF_HOME)/$(1) \
        HANDOFF_CORNER=$(3) HANDOFF_SDC=$(MODEL_SDC)
$(HANDOFF_HOME)/$(1)/lib/$(DESIGN)_$(3).lib: $(HANDOFF_WORK)/$(1)/stamps/corner_$(3).sha256
	@mkdir -p $(HANDOFF_HOME)/$(1)/lib $(HANDOFF_HOME)/$(1)/spef
	$$(call router_step,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/logs/corner_$(3).log,$$(HANDOFF_ENV))
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(3).spef: $(HANDOFF_HOME)/$(1)/lib/$(DESIGN)_$(3).lib ;
endef

# Timing of one mode at one corner, on the SPEF of the hand-off
# $(call handoff_timing,REV,FLOW,MODE,CORNER)
define handoff_timing
$(HANDOFF_WORK)/$(1)/stamps/timing_$(3)_$(4).sha256: FORCE $(2)/6_final.odb $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef \
        flow/handoff_timing.tcl $(HANDOFF_SDC) $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/timing/$(3)_$(4).txt: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=$(3) \
        HANDOFF_CORNER=$(4) HANDOFF_SPEF=$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef
$(HANDOFF_HOME)/$(1)/timing/$(3)_$(4).txt: $(HANDOFF_WORK)/$(1)/stamps/timing_$(3)_$(4).sha256
	@mkdir -p $$(@D)
	$$(call router_step,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/logs/timing_$(3)_$(4).log,$$(HANDOFF_ENV) HANDOFF_REPORT=$$@)
endef

# $(call handoff_revision,REV,FLOW)
define handoff_revision
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_HOME)/$(1)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),lib/$(DESIGN)_$(corner).lib spef/$(DESIGN)_$(corner).spef) \
        $(addprefix constraints/,$(notdir $(HANDOFF_SDC))) \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),timing/$(mode)_$(corner).txt)) \
        timing/summary.md)
handoff: $$(HANDOFF_VIEWS_$(1))

$(HANDOFF_WORK)/$(1)/stamps/gds.sha256: FORCE $(2)/6_final.gds
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/$(DESIGN).gds: $(HANDOFF_WORK)/$(1)/stamps/gds.sha256
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(HANDOFF_WORK)/$(1)/stamps/constraints.sha256: FORCE $(HANDOFF_SDC)
	$$(STAMP)
$(addprefix $(HANDOFF_HOME)/$(1)/constraints/,$(notdir $(HANDOFF_SDC))): $(HANDOFF_WORK)/$(1)/stamps/constraints.sha256
	@mkdir -p $$(@D)
	cp constraints/$$(@F) $$@

$(HANDOFF_WORK)/$(1)/stamps/layout.sha256: FORCE $(2)/6_final.odb flow/handoff_views.tcl $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/$(DESIGN).lef: $(HANDOFF_WORK)/$(1)/stamps/layout.sha256
	$$(call router_step,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/logs/layout.log,FLOW_DIR=$(2) HANDOFF_DIR=$(HANDOFF_HOME)/$(1))
$(HANDOFF_HOME)/$(1)/$(DESIGN).v $(HANDOFF_HOME)/$(1)/$(DESIGN)_pg.v: $(HANDOFF_HOME)/$(1)/$(DESIGN).lef ;

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner))
)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(2),$(mode),$(corner))
))
HANDOFF_TIMING_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HOME)/$(1)/timing/$(mode)_$(corner).txt))

$(HANDOFF_WORK)/$(1)/stamps/summary.sha256: FORCE $$(HANDOFF_TIMING_$(1)) flow/handoff_timing.tcl
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/timing/summary.md: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=summary \
        HANDOFF_REPORTS=$$(subst $$(handoff_space),:,$$(HANDOFF_TIMING_$(1)))
$(HANDOFF_HOME)/$(1)/timing/summary.md: $(HANDOFF_WORK)/$(1)/stamps/summary.sha256
	$$(call router_step,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/logs/summary.log,$$(HANDOFF_ENV) HANDOFF_REPORT=$$@)
	@sed -n '/^No slack above/p; /^Misses:/,$$$$p' $$@
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

$(eval $(call handoff_revision,base,$(HANDOFF_BASE_FLOW)))

# The changed revision holds both late changes; its abstract must agree with the base's in outline and pins
$(eval $(call handoff_revision,eco,$(HANDOFF_ECO_FLOW)))

handoff: $(HANDOFF_HOME)/eco/lef_compare.txt
$(HANDOFF_HOME)/eco/lef_compare.txt: $(HANDOFF_HOME)/base/$(DESIGN).lef $(HANDOFF_HOME)/eco/$(DESIGN).lef scripts/compare_lef.py
	python3 scripts/compare_lef.py $(HANDOFF_HOME)/base/$(DESIGN).lef $(HANDOFF_HOME)/eco/$(DESIGN).lef | tee $@; \
	 exit $${PIPESTATUS[0]}

handoff:
	@cd $(HANDOFF_HOME) && ls -l $(patsubst $(HANDOFF_HOME)/%,%,$(sort $(foreach rev,base eco,$(HANDOFF_VIEWS_$(rev)))))

# ----------------------------------------------------------------------------
# Abstract comparison self-test
# ----------------------------------------------------------------------------

# The base abstract must agree with itself, and a copy with one pin shape moved by 0.48 um must fail as
# a difference (exit 1) that names the pin
LEF_SELFTEST := $(HANDOFF_WORK)/selftest
LEF_SELFTEST_PIN := s_axis_tdata[0]

handoff-lef-selftest: $(HANDOFF_HOME)/base/$(DESIGN).lef
	@mkdir -p $(LEF_SELFTEST)
	python3 scripts/compare_lef.py $< $< > $(LEF_SELFTEST)/same.log
	awk -v pin='$(LEF_SELFTEST_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1; $$0 = "        " $$0 } \
	    { print }' $< > $(LEF_SELFTEST)/moved.lef
	! cmp -s $< $(LEF_SELFTEST)/moved.lef
	python3 scripts/compare_lef.py $< $(LEF_SELFTEST)/moved.lef > $(LEF_SELFTEST)/moved.log; test $$? -eq 1
	@cat $(LEF_SELFTEST)/moved.log
	grep -qF 'PIN $(LEF_SELFTEST_PIN): ' $(LEF_SELFTEST)/moved.log
	@echo "handoff-lef-selftest: the moved pin shape of $(LEF_SELFTEST_PIN) was rejected"
