# ----------------------------------------------------------------------------
# d1024.mk    The 1024-word derivative afft_1024
# ----------------------------------------------------------------------------

D1024             := afft_1024
D1024_HOME        := build/$(D1024)
D1024_SRC         := $(D1024_HOME)/src
D1024_FLOW        := $(D1024_HOME)/flow
D1024_PATCHES     := $(LP_PATCHES) d1024/afft_1024.patch
D1024_SETTINGS_MK := d1024/afft_1024_settings.mk
D1024_RTL_FILES   := $(subst rtl/afft_sram_512x64.sv,rtl/afft_sram_1024x64.sv,$(RTL_BASE_FILES))
D1024_RTL          = $(addprefix $(D1024_SRC)/,$(D1024_RTL_FILES))
D1024_SRAM_MODEL  := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The stepping's sources with the memory patch, in a copy of the derivative's own
$(D1024_HOME)/stamps/src.sha256: FORCE $(ECO_SOURCE_FILES) $(D1024_PATCHES)
	$(STAMP)
$(D1024_SRC)/design.json: $(D1024_HOME)/stamps/src.sha256
	$(call patched_copy,$(D1024_SRC),$(D1024_PATCHES),$(D1024_HOME)/gen_cases.log)

$(D1024_RTL) $(D1024_SRC)/tb/afft_cell_models.sv $(D1024_SRC)/tb/afft_tb.sv $(D1024_SRC)/tb/afft_tb_gate_check.sv \
    $(D1024_SRC)/tb/afft_xcheck_tb.sv: $(D1024_SRC)/design.json ;

.PHONY: d1024-src d1024-lock d1024-bench
d1024-src: $(D1024_SRC)/design.json

# The lock check, with the design description's check so that a run without the lock beside it still judges
d1024-lock: $(D1024_SRC)/design.json
	$(SIGNOFF) run signoff/$(D1024).toml --only lock,design --out $(D1024_HOME)/signoff-lock -j $(THREADS)

# The locked bench on the derivative's copy, with coverage and mutants
d1024-bench: $(D1024_SRC)/design.json
	$(SIGNOFF) run signoff/$(D1024).toml --only lock,design,bench --out $(D1024_HOME)/signoff-bench -j $(THREADS)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The base's flow targets, run on the derivative's folder: make d1024-place, d1024-signoff-flow, d1024-timing.
# The flow writes the derivative's own feed points, which its sign-off reads.
D1024_VARS = FLOW_DIR=$(D1024_FLOW) RTL_FILES="$(D1024_RTL)" LAYOUT_SETTINGS=$(D1024_SETTINGS_MK) \
             SIGNOFF_CONFIG=signoff/$(D1024).toml FEEDS=signoff/$(D1024)_feeds.toml \
             EARLY_OUT=$(D1024_HOME)/signoff-early
# The pictures' names go in the environment, since the routed picture's rule sets its own
D1024_MAKE = PICTURE=runs/$(D1024)_placed.png PICTURE_DEF=$(D1024_FLOW)/3_2_place_detail.def \
             ROUTED_PICTURE=runs/$(D1024)_routed.png \
             $(MAKE) --no-print-directory $(D1024_VARS)

.PHONY: d1024 d1024-pins
d1024: d1024-signoff-flow

d1024-%: $(D1024_SRC)/design.json
	+$(D1024_MAKE) $*

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The derivative's pin table is committed. It is written again on request only, from the stepping's routed
# DEF: with the same height and west edge every pin keeps its released shape.
d1024-pins: $(LP_FLOW)/6_final.def scripts/pin_places.py
	python3 scripts/pin_places.py --def $< --source "the routed DEF of the low-power stepping" --out d1024/afft_1024_pins.txt

# ----------------------------------------------------------------------------
# Clock gate check
# ----------------------------------------------------------------------------

# The stepping's check with its table at the new widths: four capture strips, and the eight staging rows of the
# former, of which the former's own check covers rows 0 to 3
D1024_CHECK_DIR     := $(D1024_HOME)/gate_check
D1024_CHECK_DEFINES := +define+LP_CAPTURE_GATES=4 +define+LP_ROW_GATES=8 +define+LP_FORMER_ROWS=8

# The last staging row is clocked in every engine cycle in a copy of the RTL. It takes the cell's last word again
# until the next cell's fill, so the bench cannot see it, and neither could the check while rows 4 to 7 stood as
# released gates. The smoke run must pass with the check reporting only, and fail with the check on, on the
# check's own message.
D1024_ROW_MUTANT      := 7
D1024_ROW_MUTANT_TEXT := lp gate check: u_former.g_row[$(D1024_ROW_MUTANT)].u_row_clock_gate passed a clock edge while

# $(call d1024_row_mutant_copy,RTL,FOLDER), the copy's files in FOLDER/rtl
define d1024_row_mutant_copy
	@rm -rf $(2)/rtl && mkdir -p $(2)/rtl
	@cp $(1) $(2)/rtl/
	sed -i '/u_row_clock_gate *(/,/);/s/\(\.enable *\)(row_write\[j\])/\1(row_write[j] | (j == $(D1024_ROW_MUTANT)))/' \
	    $(2)/rtl/afft_array_former.sv
	@grep -q '\.enable *(row_write\[j\] | (j == $(D1024_ROW_MUTANT)))' $(2)/rtl/afft_array_former.sv \
	    || { echo "$(CHECK_NAME)-row-selftest: the enable of row $(D1024_ROW_MUTANT) did not change"; exit 1; }
endef

define d1024_row_selftest_recipe
	@$(call lp_check_run,$(CHECK_DIR)/row_mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases +lp_gate_report_only,$(CHECK_DIR)/row_mutant/report_only.log); \
	 echo "$(CHECK_NAME)-row-selftest: check reporting only: $${last:-no output}, $${faults:-no fault count}"; \
	 case "$$last/$$faults" in \
	     "BENCH PASS/lp gate check: 0 faults"*) echo "$(CHECK_NAME)-row-selftest: the check saw no fault in the mutant"; exit 1;; \
	     "BENCH PASS/lp gate check: "*" faults"*) ;; \
	     *) echo "$(CHECK_NAME)-row-selftest: the bench alone does not pass the mutant"; exit 1;; \
	 esac; \
	 $(call lp_check_run,$(CHECK_DIR)/row_mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases,$(CHECK_DIR)/row_mutant/smoke.log); \
	 echo "$(CHECK_NAME)-row-selftest: check on: $${last:-no output}"; \
	 case "$$last" in \
	     "BENCH FAIL"*"first: $(D1024_ROW_MUTANT_TEXT)"*) echo "$(CHECK_NAME)-row-selftest: the mutant fails the smoke run on the check";; \
	     *) echo "$(CHECK_NAME)-row-selftest: the mutant was not caught"; exit 1;; \
	 esac
endef

# The beat pipeline's gate is also enabled while row 5 is written in a second copy. The pipeline holds no valid
# beat while rows are filled, so the bench cannot see it, and only the check's rule that the pipeline gate is shut
# while any of the eight rows is written can. The smoke run must pass with the check reporting only, and fail with
# the check on, on that rule's message for row 5.
D1024_PIPE_MUTANT      := 5
D1024_PIPE_MUTANT_TEXT := lp gate check: u_former.g_row[$(D1024_PIPE_MUTANT)].u_row_clock_gate is enabled while the former's pipeline gate has enable 1

# $(call d1024_pipe_mutant_copy,RTL,FOLDER), the copy's files in FOLDER/rtl
define d1024_pipe_mutant_copy
	@rm -rf $(2)/rtl && mkdir -p $(2)/rtl
	@cp $(1) $(2)/rtl/
	sed -i '/u_pipe_clock_gate *(/,/);/s/\(\.enable *\)(pipe_enable)/\1(pipe_enable | row_write[$(D1024_PIPE_MUTANT)])/' \
	    $(2)/rtl/afft_array_former.sv
	@grep -q '\.enable *(pipe_enable | row_write\[$(D1024_PIPE_MUTANT)\])' $(2)/rtl/afft_array_former.sv \
	    || { echo "$(CHECK_NAME)-pipe-selftest: the pipeline gate's enable did not change"; exit 1; }
endef

define d1024_pipe_selftest_recipe
	@$(call lp_check_run,$(CHECK_DIR)/pipe_mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases +lp_gate_report_only,$(CHECK_DIR)/pipe_mutant/report_only.log); \
	 echo "$(CHECK_NAME)-pipe-selftest: check reporting only: $${last:-no output}, $${faults:-no fault count}"; \
	 case "$$last/$$faults" in \
	     "BENCH PASS/lp gate check: 0 faults"*) echo "$(CHECK_NAME)-pipe-selftest: the check saw no fault in the mutant"; exit 1;; \
	     "BENCH PASS/lp gate check: "*" faults"*) ;; \
	     *) echo "$(CHECK_NAME)-pipe-selftest: the bench alone does not pass the mutant"; exit 1;; \
	 esac; \
	 $(call lp_check_run,$(CHECK_DIR)/pipe_mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases,$(CHECK_DIR)/pipe_mutant/smoke.log); \
	 echo "$(CHECK_NAME)-pipe-selftest: check on: $${last:-no output}"; \
	 case "$$last" in \
	     "BENCH FAIL"*"first: $(D1024_PIPE_MUTANT_TEXT)"*) echo "$(CHECK_NAME)-pipe-selftest: the mutant fails the smoke run on the check";; \
	     *) echo "$(CHECK_NAME)-pipe-selftest: the mutant was not caught"; exit 1;; \
	 esac
endef

# The check on a source copy of the derivative, with the transport gate's selftest, the row's and the pipeline's
# $(call d1024_gate_check_rules,NAME,SOURCE COPY,RTL,FOLDER)
define d1024_gate_check_rules
.PHONY: $(1)-gate-check $(1)-gate-check-selftest $(1)-gate-check-row-selftest $(1)-gate-check-pipe-selftest
$(1)-gate-check $(1)-gate-check-selftest $(1)-gate-check-row-selftest $(1)-gate-check-pipe-selftest: private CHECK_NAME = $(1)-gate-check
$(1)-gate-check $(1)-gate-check-selftest $(1)-gate-check-row-selftest $(1)-gate-check-pipe-selftest: private CHECK_SRC = $(2)
$(1)-gate-check $(1)-gate-check-selftest $(1)-gate-check-row-selftest $(1)-gate-check-pipe-selftest: private CHECK_DIR = $(4)
$(4)/obj/afft_tb $(4)/mutant/obj/afft_tb $(4)/row_mutant/obj/afft_tb $(4)/pipe_mutant/obj/afft_tb: private CHECK_NAME = $(1)-gate-check
$(4)/obj/afft_tb $(4)/mutant/obj/afft_tb $(4)/row_mutant/obj/afft_tb $(4)/pipe_mutant/obj/afft_tb: GATE_CHECK_SRAM = $(D1024_SRAM_MODEL)

$(4)/obj/afft_tb: $(2)/design.json $(3) $(call lp_check_bench,$(2)) lp/gate_check.mk d1024/d1024.mk
	$$(call lp_check_build,$(3),$(4),$(2),$(D1024_CHECK_DEFINES))

$(1)-gate-check: $(4)/obj/afft_tb
	$$(lp_gate_check_recipe)

$(4)/mutant/obj/afft_tb: $(2)/design.json $(3) $(call lp_check_bench,$(2)) lp/gate_check.mk d1024/d1024.mk
	$$(call lp_mutant_copy,$(3),$(4)/mutant)
	$$(call lp_check_build,$$(addprefix $(4)/mutant/rtl/,$$(notdir $(3))),$(4)/mutant,$(2),$(D1024_CHECK_DEFINES))

$(1)-gate-check-selftest: $(4)/mutant/obj/afft_tb
	$$(lp_gate_check_selftest_recipe)

$(4)/row_mutant/obj/afft_tb: $(2)/design.json $(3) $(call lp_check_bench,$(2)) lp/gate_check.mk d1024/d1024.mk
	$$(call d1024_row_mutant_copy,$(3),$(4)/row_mutant)
	$$(call lp_check_build,$$(addprefix $(4)/row_mutant/rtl/,$$(notdir $(3))),$(4)/row_mutant,$(2),$(D1024_CHECK_DEFINES))

$(1)-gate-check-row-selftest: $(4)/row_mutant/obj/afft_tb
	$$(d1024_row_selftest_recipe)

$(4)/pipe_mutant/obj/afft_tb: $(2)/design.json $(3) $(call lp_check_bench,$(2)) lp/gate_check.mk d1024/d1024.mk
	$$(call d1024_pipe_mutant_copy,$(3),$(4)/pipe_mutant)
	$$(call lp_check_build,$$(addprefix $(4)/pipe_mutant/rtl/,$$(notdir $(3))),$(4)/pipe_mutant,$(2),$(D1024_CHECK_DEFINES))

$(1)-gate-check-pipe-selftest: $(4)/pipe_mutant/obj/afft_tb
	$$(d1024_pipe_selftest_recipe)
endef

$(eval $(call d1024_gate_check_rules,d1024,$(D1024_SRC),$(D1024_RTL),$(D1024_CHECK_DIR)))

# ----------------------------------------------------------------------------
# Input slice against ECO 3's
# ----------------------------------------------------------------------------

# The memory patch leaves the input slice as the stepping has it, and the stepping's compare holds it to
# ECO 3's, with the selftest that drops the register reset's term
D1024_INPUT_DIR := $(D1024_HOME)/input_compare

.PHONY: d1024-input-compare d1024-input-compare-selftest
$(D1024_INPUT_DIR)/obj/compare: $(D1024_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv
	$(call input_compare_build,$(D1024_SRC)/rtl/afft_input.sv,$(D1024_INPUT_DIR),$(D1024_SRC))

d1024-input-compare: $(D1024_INPUT_DIR)/obj/compare
	$(call input_compare_runs,d1024-input-compare,$<,$(D1024_INPUT_DIR))

$(D1024_INPUT_DIR)_selftest/obj/compare: $(D1024_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv lp/lp.mk
	@mkdir -p $(D1024_INPUT_DIR)_selftest
	sed '/assign copy_load /s/copy_open & $(LP_COMPARE_TERM)/copy_open \& (config_stale | commit_seen)/' $(D1024_SRC)/rtl/afft_input.sv \
	    > $(D1024_INPUT_DIR)_selftest.sv
	! cmp -s $(D1024_SRC)/rtl/afft_input.sv $(D1024_INPUT_DIR)_selftest.sv
	$(call input_compare_build,$(D1024_INPUT_DIR)_selftest.sv,$(D1024_INPUT_DIR)_selftest,$(D1024_SRC))

d1024-input-compare-selftest: $(D1024_INPUT_DIR)_selftest/obj/compare
	$(call input_compare_selftest_run,d1024-input-compare-selftest,$<,$(D1024_INPUT_DIR)_selftest)

# ----------------------------------------------------------------------------
# Multiplexers kept behind the gates
# ----------------------------------------------------------------------------

# The stepping's check on the derivative's synthesized netlist, and its selftest on the survivor's synthesis
D1024_SURVIVOR_DIR := $(D1024_HOME)/mux_check_selftest

.PHONY: d1024-mux-check d1024-mux-check-selftest d1024-mux-check-step d1024-mux-check-selftest-step
d1024-mux-check: $(D1024_SRC)/design.json
	+$(D1024_MAKE) d1024-mux-check-step

d1024-mux-check-step: $(D1024_FLOW)/1_synth.v
	$(call mux_check,$<)

$(D1024_SURVIVOR_DIR)/1_synth.v: $(D1024_SRC)/design.json lp/lp.mk
	+$(D1024_MAKE) d1024-mux-survivor-synthesis

.PHONY: d1024-mux-survivor-synthesis
d1024-mux-survivor-synthesis:
	$(call mux_survivor_synthesis,$(D1024_RTL),$(D1024_SURVIVOR_DIR),$(D1024_SURVIVOR_DIR)/1_synth.v)

d1024-mux-check-selftest: $(D1024_SURVIVOR_DIR)/1_synth.v
	$(call mux_survivor_check,d1024-mux-check-selftest,$(D1024_SURVIVOR_DIR),d1024-mux-check-selftest-step)

d1024-mux-check-selftest-step:
	$(call mux_check,$(D1024_SURVIVOR_DIR)/1_synth.v)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The lock, the derivative's flow through placement with the early sign-off, the mapping's model check, the
# former's compare and the gate check, each with its selftest
.PHONY: d1024-ci
d1024-ci: d1024-lock d1024-flow-ci d1024-early d1024-mapping-check d1024-mapping-check-selftest \
          d1024-gate-check d1024-gate-check-selftest d1024-gate-check-row-selftest d1024-former-compare \
          d1024-former-compare-selftest

# Under make -j the steps that build in the derivative's flow folder wait for its flow
d1024-early d1024-mux-check: d1024-flow-ci

include d1024/compare.mk
include d1024/latency.mk

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sign-off power check alone on the routed layout, and its table summed by kind and register group against
# the stepping's of the same check (make d1024-power after make d1024 and make lp)
D1024_POWER_DIR     := $(D1024_HOME)/signoff-power
D1024_LP_POWER_DIR  := $(D1024_HOME)/signoff-power-lp

$(D1024_LP_POWER_DIR)/power/instances.tsv: $(LP_FLOW)/6_final.def $(LP_SRC)/design.json
	$(SIGNOFF) run signoff/$(LP).toml --only power --out $(D1024_LP_POWER_DIR) -j $(THREADS)

.PHONY: d1024-power
d1024-power: d1024 $(D1024_LP_POWER_DIR)/power/instances.tsv
	$(SIGNOFF) run signoff/$(D1024).toml --only power --out $(D1024_POWER_DIR) -j $(THREADS)
	python3 scripts/power_groups.py $(D1024_POWER_DIR)/power/instances.tsv --netlist $(D1024_FLOW)/6_final.v \
	    --before $(D1024_LP_POWER_DIR)/power/instances.tsv --before-netlist $(LP_FLOW)/6_final.v \
	    | tee $(D1024_POWER_DIR)/groups.txt
