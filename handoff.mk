# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of each routed revision
# ----------------------------------------------------------------------------

# Included after the layout flow, whose stamps, stage files and router step it uses

HANDOFF_BASE_FLOW   ?= build/flow
HANDOFF_ECO_FLOW    ?= build/eco2/flow
HANDOFF_ECO3_FLOW   ?= build/eco3/flow
HANDOFF_GRADE_FLOW  ?= build/afft_150/flow
HANDOFF_NARROW_FLOW ?= build/afft_narrow/flow
HANDOFF_LP_FLOW     ?= build/afft_lp/flow
HANDOFF_D1024_FLOW  ?= build/afft_1024/flow
HANDOFF_ECO4_FLOW   ?= build/afft_1024_eco4/flow
HANDOFF_HOME        ?= build/handoff
HANDOFF_WORK        := $(HANDOFF_HOME)/work
HANDOFF_CORNERS     := slow typ fast
HANDOFF_MODES       := func shift
HANDOFF_SDC         := constraints/afft_func.sdc constraints/afft_shift.sdc constraints/afft_common.sdc
HANDOFF_GRADE_SDC   := constraints/afft_150_func.sdc constraints/afft_150_shift.sdc constraints/afft_150_common.sdc \
                       constraints/afft_150_exceptions.sdc constraints/afft_150_clocks.sdc
HANDOFF_FILES       := flow/setup.tcl flow/corners.tcl flow/settings.mk tools/tools.mk $(STAMPS)/versions.txt
handoff_empty       :=
handoff_space       := $(handoff_empty) $(handoff_empty)

# Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times the extraction rules'
# capacitance
HANDOFF_CAP_SCALE := typ:1.00 slow:1.12 fast:0.88

# Each corner's SPEF must hold its factor times the total capacitance of the typ SPEF
# $(call handoff_cap_check,FOLDER,CORNER:FACTOR)
handoff_cap_check = awk -v factor=$(lastword $(subst :, ,$(2))) \
    'FNR == 1 { file++ } $$1 == "*D_NET" { total[file] += $$3 } \
     END { ratio = total[2] / total[1]; printf "spef: $(firstword $(subst :, ,$(2))) %.3f pF, %.5f of typ\n", total[2], ratio; \
           exit !(total[1] > 0 && ratio > factor - 1e-4 && ratio < factor + 1e-4) }' \
    $(1)/$(DESIGN)_typ.spef $(1)/$(DESIGN)_$(firstword $(subst :, ,$(2))).spef

# The hand-off constraints hold numbers: no expression and no variable but the port collections that
# the file itself sets
# $(call handoff_sdc_check,FILE)
handoff_sdc_check = awk '$$1 == "set" && $$3 ~ /^\[get_ports/ { collections[$$2] = 1 } \
    /expr/ { print FILENAME ":" FNR ": " $$0; failed = 1 } \
    { rest = $$0; while (match(rest, /\$$[{]?[A-Za-z_][A-Za-z_0-9]*/)) { \
          name = substr(rest, RSTART + 1, RLENGTH - 1); sub(/^[{]/, "", name); rest = substr(rest, RSTART + RLENGTH); \
          if (!(name in collections)) { print FILENAME ":" FNR ": " $$0; failed = 1 } } } \
    END { exit failed }' $(1)

# Macro master of each revision: the settings' own, unless the revision names another
HANDOFF_MACRO_afft_1024      := RM_IHPSG13_1P_1024x64_c2_bm_bist
HANDOFF_MACRO_afft_1024_eco4 := RM_IHPSG13_1P_1024x64_c2_bm_bist
handoff_macro = $(or $(HANDOFF_MACRO_$(1)),$(MACRO_MASTER))

# Liberty of the cells and of the SRAM at one corner
# $(call handoff_liberty,CORNER,MACRO)
handoff_liberty = $(KIT_VIEWS)/lib/sg13g2_stdcell_$(patsubst $(1):%,%,$(filter $(1):%,$(CORNER_CELLS))).lib \
                  $(MACRO_LIBERTY)/$(2)_$(patsubst $(1):%,%,$(filter $(1):%,$(CORNER_MACROS))).lib

# The stand-alone timer sees none of the folders in STANDALONE_HIDDEN, and reads the kit's LEF views
# besides the copy of the hand-off
STANDALONE_HIDDEN ?= $(realpath .) $(realpath build) /opt/signoff
STANDALONE_COPY   ?= /tmp/$(DESIGN)-handoff-standalone
STANDALONE_FILES  := flow/handoff_standalone.tcl flow/handoff_ports.tcl
standalone_lef     = $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(KIT_VIEWS)/lef/$(1).lef

# A command that runs the rest of its line in FOLDER, in a user and mount namespace where each folder of
# STANDALONE_HIDDEN is an empty tmpfs
# $(call standalone_wrapper,FOLDER)
standalone_wrapper = unshare --user --map-root-user --mount --propagation private sh -c \
    'for folder in $(STANDALONE_HIDDEN); do mount -t tmpfs none $$folder || exit 2; done; cd "$$0" && exec "$$@"' $(1)

.PHONY: handoff handoff-lef-selftest handoff-standalone-selftest handoff-sdc-selftest handoff-density
.PHONY: handoff-density-selftest handoff-outline-selftest handoff-east-edge-selftest

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# Constraints of one mode at one corner, with the port delays as numbers
# $(call handoff_sdc,REV,FLOW,MODE,CORNER,MODE_SDC,SDC_FILES)
define handoff_sdc
$(HANDOFF_WORK)/$(1)/stamps/sdc_$(3)_$(4).sha256: FORCE $(2)/6_final.odb $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef \
        flow/handoff_sdc.tcl $(6) $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/constraints/$(DESIGN)_$(3)_$(4).sdc: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_REVISION=$(1) \
        HANDOFF_MODE=$(3) HANDOFF_MODE_SDC=$(5) HANDOFF_CORNER=$(4) HANDOFF_SPEF=$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef
$(HANDOFF_HOME)/$(1)/constraints/$(DESIGN)_$(3)_$(4).sdc: $(HANDOFF_WORK)/$(1)/stamps/sdc_$(3)_$(4).sha256
	@mkdir -p $$(@D)
	$$(call router_step,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/logs/sdc_$(3)_$(4).log,$$(HANDOFF_ENV) HANDOFF_SDC_OUT=$$@)
	! grep -n -e at_mean_arrival -e /opt/signoff -e '^ *source ' $$@
	$$(call handoff_sdc_check,$$@)
endef

# Timing model at one corner, in a run that loads only that corner. The models are written without
# input drivers, because the timer would count the driver into every arc of the model and the parent
# times its own.
# $(call handoff_corner,REV,FLOW,CORNER)
define handoff_corner
$(HANDOFF_WORK)/$(1)/$(DESIGN)_func_$(3)_model.sdc: $(HANDOFF_HOME)/$(1)/constraints/$(DESIGN)_func_$(3).sdc
	sed '/set_driving_cell/d' $$< > $$@
	! grep -q set_driving_cell $$@

$(HANDOFF_WORK)/$(1)/stamps/corner_$(3).sha256: FORCE $(2)/6_final.odb flow/handoff_views.tcl \
        $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(3).spef $(HANDOFF_WORK)/$(1)/$(DESIGN)_func_$(3)_model.sdc $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/lib/$(DESIGN)_$(3).lib: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_DIR=$(HANDOFF_HOME)/$(1) \
        HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(DESIGN)_func_$(3)_model.sdc
$(HANDOFF_HOME)/$(1)/lib/$(DESIGN)_$(3).lib: $(HANDOFF_WORK)/$(1)/stamps/corner_$(3).sha256
	@mkdir -p $$(@D)
	$$(call router_step,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/logs/corner_$(3).log,$$(HANDOFF_ENV))
endef

# Timing of one mode at one corner, on the SPEF and constraints of the hand-off
# $(call handoff_timing,REV,FLOW,MODE,CORNER)
define handoff_timing
$(HANDOFF_WORK)/$(1)/stamps/timing_$(3)_$(4).sha256: FORCE $(2)/6_final.odb $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef \
        $(HANDOFF_HOME)/$(1)/constraints/$(DESIGN)_$(3)_$(4).sdc flow/handoff_timing.tcl flow/handoff_ports.tcl \
        $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/timing/$(3)_$(4).txt: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=$(3) \
        HANDOFF_CORNER=$(4) HANDOFF_SPEF=$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_$(4).spef \
        HANDOFF_SDC=$(HANDOFF_HOME)/$(1)/constraints/$(DESIGN)_$(3)_$(4).sdc
$(HANDOFF_HOME)/$(1)/timing/$(3)_$(4).txt: $(HANDOFF_WORK)/$(1)/stamps/timing_$(3)_$(4).sha256
	@mkdir -p $$(@D)
	$$(call router_step,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/logs/timing_$(3)_$(4).log,$$(HANDOFF_ENV) HANDOFF_REPORT=$$@)
endef

# The mode files of a revision are named SDC_PREFIX followed by the mode
# $(call handoff_revision,REV,FLOW,SDC_PREFIX,SDC_FILES)
define handoff_revision
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_HOME)/$(1)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v \
        $(foreach corner,$(HANDOFF_CORNERS),lib/$(DESIGN)_$(corner).lib spef/$(DESIGN)_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),constraints/$(DESIGN)_$(mode)_$(corner).sdc \
            timing/$(mode)_$(corner).txt)) \
        timing/summary.md)
HANDOFF_STANDALONE_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        $(HANDOFF_WORK)/$(1)/standalone/$(mode)_$(corner).txt))
handoff: $$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_STANDALONE_$(1))

# Every step of the revision reads its own macro's views
$$(HANDOFF_VIEWS_$(1)) $$(HANDOFF_STANDALONE_$(1)): private export MACRO_MASTER := $(call handoff_macro,$(1))

$(HANDOFF_WORK)/$(1)/stamps/gds.sha256: FORCE $(2)/6_final.gds
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/$(DESIGN).gds: $(HANDOFF_WORK)/$(1)/stamps/gds.sha256
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(HANDOFF_WORK)/$(1)/stamps/layout.sha256: FORCE $(2)/6_final.odb flow/handoff_views.tcl $(HANDOFF_FILES)
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/$(DESIGN).lef: $(HANDOFF_WORK)/$(1)/stamps/layout.sha256
	@mkdir -p $$(@D)
	$$(call router_step,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)/logs/layout.log,FLOW_DIR=$(2) HANDOFF_DIR=$(HANDOFF_HOME)/$(1))
$(HANDOFF_HOME)/$(1)/$(DESIGN).v $(HANDOFF_HOME)/$(1)/$(DESIGN)_pg.v: $(HANDOFF_HOME)/$(1)/$(DESIGN).lef ;

# Parasitics of every corner, from the routed DEF in one run
$(HANDOFF_WORK)/$(1)/stamps/spef.sha256: private STAMP_VALUES = $(HANDOFF_CAP_SCALE)
$(HANDOFF_WORK)/$(1)/stamps/spef.sha256: FORCE $(2)/6_final.def flow/handoff_extract.tcl flow/settings.mk tools/tools.mk
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_typ.spef: private export HANDOFF_DEF = $(2)/6_final.def
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_typ.spef: private export HANDOFF_SPEF_DIR = $(HANDOFF_HOME)/$(1)/spef
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_typ.spef: private export HANDOFF_CAP_SCALE := $(HANDOFF_CAP_SCALE)
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_typ.spef: $(HANDOFF_WORK)/$(1)/stamps/spef.sha256
	@mkdir -p $$(@D)
	$$(call viewer_step,flow/handoff_extract.tcl,$(HANDOFF_WORK)/$(1)/logs/extract.log)
	@grep '^handoff_extract:' $(HANDOFF_WORK)/$(1)/logs/extract.log
	@$$(foreach scale,$(HANDOFF_CAP_SCALE),$$(call handoff_cap_check,$(HANDOFF_HOME)/$(1)/spef,$$(scale)) &&) true
$(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_slow.spef $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_fast.spef: \
        $(HANDOFF_HOME)/$(1)/spef/$(DESIGN)_typ.spef ;

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(2),$(mode),$(corner),$(3)$(mode).sdc,$(4))
))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner))
)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,$(1),$(2),$(mode),$(corner))
))
HANDOFF_TIMING_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HOME)/$(1)/timing/$(mode)_$(corner).txt))

$(HANDOFF_WORK)/$(1)/stamps/summary.sha256: FORCE $$(HANDOFF_TIMING_$(1)) flow/handoff_timing.tcl flow/handoff_ports.tcl
	$$(STAMP)
$(HANDOFF_HOME)/$(1)/timing/summary.md: private HANDOFF_ENV = FLOW_DIR=$(2) HANDOFF_REVISION=$(1) HANDOFF_MODE=summary \
        HANDOFF_REPORTS=$$(subst $$(handoff_space),:,$$(HANDOFF_TIMING_$(1)))
$(HANDOFF_HOME)/$(1)/timing/summary.md: $(HANDOFF_WORK)/$(1)/stamps/summary.sha256
	$$(call router_step,flow/handoff_timing.tcl,$(HANDOFF_WORK)/$(1)/logs/summary.log,$$(HANDOFF_ENV) HANDOFF_REPORT=$$@)
	@sed -n '/^No slack above/p; /^Misses:/,$$$$p' $$@

$(HANDOFF_WORK)/$(1)/standalone/copy.txt: $$(HANDOFF_VIEWS_$(1)) $(STANDALONE_FILES)
	@mkdir -p $$(@D)
	$$(call handoff_copy,$(1),$(HANDOFF_HOME)/$(1))
	cd $(STANDALONE_COPY)/$(1) && find views -type f | sort | xargs sha256sum > $$(abspath $$@)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
$(call handoff_standalone,$(1),$(mode),$(corner),$(HANDOFF_WORK)/$(1)/standalone/copy.txt)
))
endef

# A copy of a hand-off folder is timed by itself, in a mount namespace where the project and sign-off
# folders are empty, and must give the slacks of its own timing reports. The script and the port
# groups lie beside the copy.
# $(call handoff_copy,NAME,FOLDER)
define handoff_copy
	rm -rf $(STANDALONE_COPY)/$(1) && mkdir -p $(STANDALONE_COPY)/$(1)
	cp -r $(2) $(STANDALONE_COPY)/$(1)/views
	cp $(STANDALONE_FILES) $(STANDALONE_COPY)/$(1)/
endef

# $(call handoff_standalone,NAME,MODE,CORNER,PREREQUISITES)
define handoff_standalone
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: private VIEWER := $$(call standalone_wrapper,$(STANDALONE_COPY)/$(1)/views) $$(VIEWER)
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: private export STANDALONE_MODE := $(2)
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: private export STANDALONE_CORNER := $(3)
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: private export STANDALONE_LEF := \
        $$(subst $$(handoff_space),:,$$(call standalone_lef,$$(call handoff_macro,$(1))))
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: private export STANDALONE_LIBERTY := \
        $$(subst $$(handoff_space),:,$$(strip $$(call handoff_liberty,$(3),$$(call handoff_macro,$(1)))))
$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).txt: $(4)
	$$(call viewer_step,$(STANDALONE_COPY)/$(1)/handoff_standalone.tcl,$(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).log)
	grep -v '^\[' $(HANDOFF_WORK)/$(1)/standalone/$(2)_$(3).log > $$@
	@grep '^handoff_standalone:' $$@
endef

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Every released revision's abstract must agree with the base's in outline and pins, and the speed grade's
# and the low-power stepping's with ECO 3's, whose slot they take, and with the base's. The narrow-slot
# derivative's abstract is held to ECO 3's across the change of outline, and the 1024-word derivative's across
# the move of its east edge, and its late change's with the derivative's. Each routed database is made by its own rules, so a clean checkout builds them all.
HANDOFF_RELEASED  := base eco eco3
HANDOFF_REVISIONS := $(HANDOFF_RELEASED) afft_150 afft_narrow afft_lp afft_1024 afft_1024_eco4

$(eval $(call handoff_revision,base,$(HANDOFF_BASE_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,eco,$(HANDOFF_ECO_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,eco3,$(HANDOFF_ECO3_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,afft_150,$(HANDOFF_GRADE_FLOW),constraints/afft_150_,$(HANDOFF_GRADE_SDC)))
$(eval $(call handoff_revision,afft_narrow,$(HANDOFF_NARROW_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,afft_lp,$(HANDOFF_LP_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,afft_1024,$(HANDOFF_D1024_FLOW),constraints/afft_,$(HANDOFF_SDC)))
$(eval $(call handoff_revision,afft_1024_eco4,$(HANDOFF_ECO4_FLOW),constraints/afft_,$(HANDOFF_SDC)))

# The grade's layout is made by a make of its own on the grade's flow folder. That make reads this file
# too, and there these rules would replace the flow's own, so they are left out.
ifneq ($(FLOW_DIR),$(HANDOFF_GRADE_FLOW))
.PHONY: handoff-grade-layout
$(addprefix $(HANDOFF_GRADE_FLOW)/,6_final.odb 6_final.def 6_final.gds): handoff-grade-layout ;
handoff-grade-layout:
	+$(MAKE) --no-print-directory grade-gds
endif

# The derivative's layout likewise
ifneq ($(FLOW_DIR),$(HANDOFF_NARROW_FLOW))
.PHONY: handoff-narrow-layout
$(addprefix $(HANDOFF_NARROW_FLOW)/,6_final.odb 6_final.def 6_final.gds): handoff-narrow-layout ;
handoff-narrow-layout:
	+$(MAKE) --no-print-directory narrow-gds
endif

# The low-power stepping's likewise
ifneq ($(FLOW_DIR),$(HANDOFF_LP_FLOW))
.PHONY: handoff-lp-layout
$(addprefix $(HANDOFF_LP_FLOW)/,6_final.odb 6_final.def 6_final.gds): handoff-lp-layout ;
handoff-lp-layout:
	+$(MAKE) --no-print-directory lp-gds
endif

# The 1024-word derivative's likewise
ifneq ($(FLOW_DIR),$(HANDOFF_D1024_FLOW))
.PHONY: handoff-d1024-layout
$(addprefix $(HANDOFF_D1024_FLOW)/,6_final.odb 6_final.def 6_final.gds): handoff-d1024-layout ;
handoff-d1024-layout:
	+$(MAKE) --no-print-directory d1024-gds

# Its late change is made by a make in the derivative's settings, where the stage's own rules stand
.PHONY: handoff-eco4-layout
$(addprefix $(HANDOFF_ECO4_FLOW)/,6_final.odb 6_final.def 6_final.gds): handoff-eco4-layout ;
handoff-eco4-layout:
	+$(MAKE) --no-print-directory eco4
endif

HANDOFF_LEFS       := $(foreach rev,$(HANDOFF_RELEASED),$(HANDOFF_HOME)/$(rev)/$(DESIGN).lef)
HANDOFF_GRADE_LEF  := $(HANDOFF_HOME)/afft_150/$(DESIGN).lef
HANDOFF_NARROW_LEF := $(HANDOFF_HOME)/afft_narrow/$(DESIGN).lef
HANDOFF_LP_LEF     := $(HANDOFF_HOME)/afft_lp/$(DESIGN).lef
HANDOFF_D1024_LEF  := $(HANDOFF_HOME)/afft_1024/$(DESIGN).lef
HANDOFF_ECO4_LEF   := $(HANDOFF_HOME)/afft_1024_eco4/$(DESIGN).lef

handoff: $(HANDOFF_HOME)/lef_compare.txt $(HANDOFF_HOME)/lef_compare_afft_150.txt \
        $(HANDOFF_HOME)/lef_compare_afft_narrow.txt $(HANDOFF_HOME)/lef_compare_afft_lp.txt \
        $(HANDOFF_HOME)/lef_compare_afft_1024.txt $(HANDOFF_HOME)/lef_compare_afft_1024_eco4.txt
$(HANDOFF_HOME)/lef_compare.txt: $(HANDOFF_LEFS) scripts/compare_lef.py
	python3 scripts/compare_lef.py $(HANDOFF_LEFS) | tee $@; exit $${PIPESTATUS[0]}

$(HANDOFF_HOME)/lef_compare_afft_150.txt: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_HOME)/base/$(DESIGN).lef \
        $(HANDOFF_GRADE_LEF) scripts/compare_lef.py
	{ python3 scripts/compare_lef.py $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_GRADE_LEF); eco3=$$?; \
	  python3 scripts/compare_lef.py $(HANDOFF_HOME)/base/$(DESIGN).lef $(HANDOFF_GRADE_LEF); base=$$?; \
	  exit $$(( eco3 > base ? eco3 : base )); } | tee $@; exit $${PIPESTATUS[0]}

$(HANDOFF_HOME)/lef_compare_afft_lp.txt: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_HOME)/base/$(DESIGN).lef \
        $(HANDOFF_LP_LEF) scripts/compare_lef.py
	{ python3 scripts/compare_lef.py $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_LP_LEF); eco3=$$?; \
	  python3 scripts/compare_lef.py $(HANDOFF_HOME)/base/$(DESIGN).lef $(HANDOFF_LP_LEF); base=$$?; \
	  exit $$(( eco3 > base ? eco3 : base )); } | tee $@; exit $${PIPESTATUS[0]}

# The 1024-word derivative keeps every pin of ECO 3, with the east edge moved in
$(HANDOFF_HOME)/lef_compare_afft_1024.txt: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_D1024_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py --east-edge-in --east-margin $(CORE_MARGIN_X) $(HANDOFF_HOME)/eco3/$(DESIGN).lef \
	    $(HANDOFF_D1024_LEF) \
	    | tee $@; exit $${PIPESTATUS[0]}

# The late change keeps the derivative's outline and every pin
$(HANDOFF_HOME)/lef_compare_afft_1024_eco4.txt: $(HANDOFF_D1024_LEF) $(HANDOFF_ECO4_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py $(HANDOFF_D1024_LEF) $(HANDOFF_ECO4_LEF) | tee $@; exit $${PIPESTATUS[0]}

$(HANDOFF_HOME)/lef_compare_afft_narrow.txt: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_NARROW_LEF) scripts/compare_lef.py
	python3 scripts/compare_lef.py --other-outline $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_NARROW_LEF) \
	    | tee $@; exit $${PIPESTATUS[0]}

handoff:
	@cd $(HANDOFF_HOME) && ls -l $(patsubst $(HANDOFF_HOME)/%,%,$(sort $(foreach rev,$(HANDOFF_REVISIONS),$(HANDOFF_VIEWS_$(rev)))))
	@echo "handoff: $(HANDOFF_REVISIONS)"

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
	python3 scripts/compare_lef.py $< $< $(LEF_SELFTEST)/moved.lef > $(LEF_SELFTEST)/moved.log; test $$? -eq 1
	@cat $(LEF_SELFTEST)/moved.log
	grep -qF 'PIN $(LEF_SELFTEST_PIN): ' $(LEF_SELFTEST)/moved.log
	@echo "handoff-lef-selftest: the moved pin shape of $(LEF_SELFTEST_PIN) was rejected"

# ----------------------------------------------------------------------------
# Outline comparison self-test
# ----------------------------------------------------------------------------

# The derivative's abstract must agree with ECO 3's across the change of outline. A copy with two
# neighbouring west pins swapped must fail (exit 1) on exactly those two pins, a copy with one north pin
# shape moved by 0.48 um on exactly that pin, and a copy cut off after 100 lines cannot be read (exit 2).
OUTLINE_SELFTEST      := $(HANDOFF_WORK)/afft_narrow/outline_selftest
OUTLINE_SELFTEST_SWAP := s_axil_wdata[9] s_axil_wdata[26]

handoff-outline-selftest: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_NARROW_LEF)
	@mkdir -p $(OUTLINE_SELFTEST)
	python3 scripts/compare_lef.py --other-outline $^ > $(OUTLINE_SELFTEST)/same.log

	awk -v first='$(word 1,$(OUTLINE_SELFTEST_SWAP))' -v second='$(word 2,$(OUTLINE_SELFTEST_SWAP))' \
	    '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	     NR == FNR { if ($$1 == "RECT" && (pin == first || pin == second)) rect[pin] = $$0; next } \
	     $$1 == "RECT" && pin == first { $$0 = rect[second] } \
	     $$1 == "RECT" && pin == second { $$0 = rect[first] } \
	     { print }' $(HANDOFF_NARROW_LEF) $(HANDOFF_NARROW_LEF) > $(OUTLINE_SELFTEST)/swapped.lef
	! cmp -s $(HANDOFF_NARROW_LEF) $(OUTLINE_SELFTEST)/swapped.lef
	python3 scripts/compare_lef.py --other-outline $< $(OUTLINE_SELFTEST)/swapped.lef > $(OUTLINE_SELFTEST)/swapped.log; \
	    test $$? -eq 1
	@grep '^FAIL' $(OUTLINE_SELFTEST)/swapped.log
	$(foreach pin,$(OUTLINE_SELFTEST_SWAP),grep -qF 'PIN $(pin): west pin ' $(OUTLINE_SELFTEST)/swapped.log &&) \
	    test $$(grep -c '^FAIL' $(OUTLINE_SELFTEST)/swapped.log) -eq 2

	awk -v pin='$(LEF_SELFTEST_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1; $$0 = "        " $$0 } \
	    { print }' $(HANDOFF_NARROW_LEF) > $(OUTLINE_SELFTEST)/moved.lef
	! cmp -s $(HANDOFF_NARROW_LEF) $(OUTLINE_SELFTEST)/moved.lef
	python3 scripts/compare_lef.py --other-outline $< $(OUTLINE_SELFTEST)/moved.lef > $(OUTLINE_SELFTEST)/moved.log; \
	    test $$? -eq 1
	@grep '^FAIL' $(OUTLINE_SELFTEST)/moved.log
	grep -qF 'PIN $(LEF_SELFTEST_PIN): ' $(OUTLINE_SELFTEST)/moved.log
	test $$(grep -c '^FAIL' $(OUTLINE_SELFTEST)/moved.log) -eq 1

	head -100 $(HANDOFF_NARROW_LEF) > $(OUTLINE_SELFTEST)/cut.lef
	python3 scripts/compare_lef.py --other-outline $< $(OUTLINE_SELFTEST)/cut.lef > $(OUTLINE_SELFTEST)/cut.log; test $$? -eq 2
	grep -F 'cannot run' $(OUTLINE_SELFTEST)/cut.log
	@echo "handoff-outline-selftest: the swapped west pins, the moved north pin and the cut abstract were rejected"

# The 1024-word derivative's abstract must agree with ECO 3's across the move of the east edge. A copy with one
# north pin shape moved by 0.48 um must fail on exactly that pin, and a copy whose VDD keeps a TopMetal1 strap
# beyond the new core's east edge must fail on VDD.
EAST_EDGE_SELFTEST := $(HANDOFF_WORK)/afft_1024/east_edge_selftest

handoff-east-edge-selftest: $(HANDOFF_HOME)/eco3/$(DESIGN).lef $(HANDOFF_D1024_LEF)
	@mkdir -p $(EAST_EDGE_SELFTEST)
	python3 scripts/compare_lef.py --east-edge-in --east-margin $(CORE_MARGIN_X) $^ > $(EAST_EDGE_SELFTEST)/same.log

	awk -v pin='$(LEF_SELFTEST_PIN)' '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1; $$0 = "        " $$0 } \
	    { print }' $(HANDOFF_D1024_LEF) > $(EAST_EDGE_SELFTEST)/moved.lef
	! cmp -s $(HANDOFF_D1024_LEF) $(EAST_EDGE_SELFTEST)/moved.lef
	python3 scripts/compare_lef.py --east-edge-in --east-margin $(CORE_MARGIN_X) $< $(EAST_EDGE_SELFTEST)/moved.lef \
	    > $(EAST_EDGE_SELFTEST)/moved.log; test $$? -eq 1
	@grep '^FAIL' $(EAST_EDGE_SELFTEST)/moved.log
	grep -qF 'PIN $(LEF_SELFTEST_PIN): ' $(EAST_EDGE_SELFTEST)/moved.log
	test $$(grep -c '^FAIL' $(EAST_EDGE_SELFTEST)/moved.log) -eq 1

	awk '$$1 == "PIN" && $$2 == "VDD" { inside = 1 } \
	    inside && !added && $$1 == "RECT" { print "        RECT 3345.0000 0.0000 3347.2000 1239.8400 ;"; added = 1 } \
	    { print }' $(HANDOFF_D1024_LEF) > $(EAST_EDGE_SELFTEST)/strap.lef
	! cmp -s $(HANDOFF_D1024_LEF) $(EAST_EDGE_SELFTEST)/strap.lef
	python3 scripts/compare_lef.py --east-edge-in --east-margin $(CORE_MARGIN_X) $< $(EAST_EDGE_SELFTEST)/strap.lef \
	    > $(EAST_EDGE_SELFTEST)/strap.log; test $$? -eq 1
	@grep '^FAIL' $(EAST_EDGE_SELFTEST)/strap.log
	grep -qF 'PIN VDD: shapes differ' $(EAST_EDGE_SELFTEST)/strap.log
	@echo "handoff-east-edge-selftest: the moved north pin and the strap beyond the core were rejected"

# ----------------------------------------------------------------------------
# Constraints self-test
# ----------------------------------------------------------------------------

# The base's slow functional constraints must pass the check, and copies that take a period from a
# variable or an expression must fail it. Mode constraints with an expression that no rule turns into a
# number must stop the script that writes the hand-off constraints.
SDC_SELFTEST     := $(HANDOFF_WORK)/sdc_selftest
SDC_SELFTEST_OUT := $(SDC_SELFTEST)/$(DESIGN)_func_slow.sdc

handoff-sdc-selftest: $(HANDOFF_HOME)/base/constraints/$(DESIGN)_func_slow.sdc
	@mkdir -p $(SDC_SELFTEST)
	$(call handoff_sdc_check,$<)
	sed 's/^set_max_delay 8.333 /set_max_delay $$clk_period /' $< > $(SDC_SELFTEST)/variable.sdc
	! cmp -s $< $(SDC_SELFTEST)/variable.sdc
	$(call handoff_sdc_check,$(SDC_SELFTEST)/variable.sdc) > $(SDC_SELFTEST)/variable.log; test $$? -eq 1
	grep -F 'set_max_delay $$clk_period' $(SDC_SELFTEST)/variable.log
	sed 's/-waveform {0 4.1665}/-waveform [list 0 [expr {8.333 \/ 2}]]/' $< > $(SDC_SELFTEST)/expression.sdc
	! cmp -s $< $(SDC_SELFTEST)/expression.sdc
	$(call handoff_sdc_check,$(SDC_SELFTEST)/expression.sdc) > $(SDC_SELFTEST)/expression.log; test $$? -eq 1
	grep -F 'create_clock -name clk ' $(SDC_SELFTEST)/expression.log
	{ cat constraints/afft_func.sdc; echo 'set_max_delay [expr {2 * 8.333}] -from [get_ports rst_n]'; } \
	    > $(SDC_SELFTEST)/afft_func.sdc
	rm -f $(SDC_SELFTEST_OUT)
	! $(MAKE) --no-print-directory $(SDC_SELFTEST_OUT)
	grep -F "no rule for the line 'set_max_delay [expr" $(SDC_SELFTEST)/script.log
	test ! -e $(SDC_SELFTEST_OUT)
	@echo "handoff-sdc-selftest: the variable, the expression and the unconverted mode line were rejected"

# Made only by the self-test, after the base's constraints
$(SDC_SELFTEST_OUT):
	$(call router_step,flow/handoff_sdc.tcl,$(SDC_SELFTEST)/script.log,FLOW_DIR=$(HANDOFF_BASE_FLOW) \
	    HANDOFF_REVISION=selftest HANDOFF_MODE=func HANDOFF_MODE_SDC=$(SDC_SELFTEST)/afft_func.sdc HANDOFF_CORNER=slow \
	    HANDOFF_SPEF=$(HANDOFF_HOME)/base/spef/$(DESIGN)_slow.spef HANDOFF_SDC_OUT=$@)

# ----------------------------------------------------------------------------
# Stand-alone timing self-test
# ----------------------------------------------------------------------------

# A copy of the base hand-off whose slow functional constraints are the project's own, which source
# the sign-off procedure, must fail in the stand-alone timer on the hidden sign-off folder
$(eval $(call handoff_standalone,selftest,func,slow,FORCE))

handoff-standalone-selftest: $(HANDOFF_WORK)/base/standalone/copy.txt
	$(call handoff_copy,selftest,$(HANDOFF_HOME)/base)
	cp constraints/afft_common.sdc $(STANDALONE_COPY)/selftest/views/constraints/
	cp constraints/afft_func.sdc $(STANDALONE_COPY)/selftest/views/constraints/afft_func_slow.sdc
	! $(MAKE) --no-print-directory $(HANDOFF_WORK)/selftest/standalone/func_slow.txt
	grep -F '/opt/signoff/sdc.tcl' $(HANDOFF_WORK)/selftest/standalone/func_slow.log
	@echo "handoff-standalone-selftest: the constraints that source the sign-off procedure were rejected"

# ----------------------------------------------------------------------------
# Layer density
# ----------------------------------------------------------------------------

# The block carries no fill, so the SoC fills it. The density of each revision's own layers is measured
# against the kit's density rules, whose maxima the block must already meet, since fill only adds.
handoff-density: $(foreach rev,$(HANDOFF_REVISIONS),$(HANDOFF_HOME)/$(rev)/density.txt)

$(HANDOFF_HOME)/%/density.txt: $(HANDOFF_HOME)/%/$(DESIGN).gds $(HANDOFF_HOME)/%/$(DESIGN).lef scripts/layer_density.py
	$(STREAMER) scripts/layer_density.py $< --die $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(word 2,$^)) \
	    --threads $(THREADS) --out $@.part > $(@D)/density.log 2>&1 || { cat $(@D)/density.log; exit 1; }
	mv $@.part $@
	@tail -1 $@

# Known layouts: stripes at 50% on every layer drawn must read 50% everywhere and pass, a solid Metal2
# window must fail (exit 1) on both Metal2 maxima, and a layout without Metal1 cannot be measured (exit 2)
DENSITY_SELFTEST := $(HANDOFF_WORK)/density_selftest

handoff-density-selftest: scripts/layer_density.py scripts/density_cases.py
	@mkdir -p $(DENSITY_SELFTEST)
	$(STREAMER) scripts/density_cases.py $(DENSITY_SELFTEST)
	$(STREAMER) scripts/layer_density.py $(DENSITY_SELFTEST)/stripes.gds --die 1600 1200 > $(DENSITY_SELFTEST)/stripes.log
	test $$(grep -cE '^(Activ|GatPoly|Metal[1-4]) +[0-9]+ +50\.0 +50\.0 .* 50\.0 ' $(DENSITY_SELFTEST)/stripes.log) -eq 6
	$(STREAMER) scripts/layer_density.py $(DENSITY_SELFTEST)/dense.gds --die 1600 1200 > $(DENSITY_SELFTEST)/dense.log; \
	    test $$? -eq 1
	grep -F 'FAIL Metal2 is 66.7% over the die' $(DENSITY_SELFTEST)/dense.log
	grep -F 'FAIL Metal2 is 100.0% in the window at (0, 0)' $(DENSITY_SELFTEST)/dense.log
	$(STREAMER) scripts/layer_density.py $(DENSITY_SELFTEST)/bare.gds --die 1600 1200 > $(DENSITY_SELFTEST)/bare.log; \
	    test $$? -eq 2
	grep -F 'cannot run' $(DENSITY_SELFTEST)/bare.log
	@echo "handoff-density-selftest: the stripes read 50%, the dense window and the missing Metal1 were rejected"
