# ----------------------------------------------------------------------------
# grade.mk    The 150 MHz speed grade afft_150
# ----------------------------------------------------------------------------

# The grade is a second layout of the stepping's function (the base sources with the patches of ECO 1, 2 and 3
# and the grade's own patch), built from synthesis with the base's flow scripts in a flow folder of its own,
# with the grade's constraints and settings. The released revisions and their files stay as they are.

GRADE           := afft_150
GRADE_HOME      := build/$(GRADE)
GRADE_SRC       := $(GRADE_HOME)/src
GRADE_FLOW      := $(GRADE_HOME)/flow
GRADE_PATCHES   := $(ECO3_PATCHES) grade/afft_150.patch
GRADE_CLOCKS    := constraints/afft_150_clocks.sdc
GRADE_FLOW_SDC  := constraints/afft_150_flow.sdc
GRADE_FUNC_SDC  := constraints/afft_150_func.sdc
GRADE_SDC_FILES := $(GRADE_FLOW_SDC) constraints/afft_150_common.sdc constraints/afft_150_exceptions.sdc $(GRADE_CLOCKS)
GRADE_MODE_SDC  := $(GRADE_FUNC_SDC) constraints/afft_150_shift.sdc
GRADE_SETTINGS_MK := grade/afft_150_settings.mk
GRADE_RTL        = $(addprefix $(GRADE_SRC)/,$(RTL_BASE_FILES))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A patched copy of the sources, whose design description takes the grade's periods and constraints
$(GRADE_HOME)/stamps/src.sha256: FORCE $(ECO_SOURCE_FILES) $(GRADE_PATCHES) $(GRADE_CLOCKS) $(GRADE_MODE_SDC)
	$(STAMP)
$(GRADE_SRC)/design.json: $(GRADE_HOME)/stamps/src.sha256
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),$(GRADE_HOME)/gen_cases.log,--periods $(GRADE_CLOCKS) --sdc $(GRADE_FUNC_SDC))

$(GRADE_RTL) $(GRADE_SRC)/tb/afft_cell_models.sv $(GRADE_SRC)/tb/afft_tb.sv: $(GRADE_SRC)/design.json ;

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The base's flow targets, run on the grade's folder: make grade-place, grade-signoff-flow, grade-timing
GRADE_PERIOD = $(shell sed -n 's/^set clk_period *//p' $(GRADE_CLOCKS))
GRADE_VARS   = FLOW_DIR=$(GRADE_FLOW) RTL_FILES="$(GRADE_RTL)" \
               FLOW_SDC=$(GRADE_FLOW_SDC) TIMING_SDC=$(GRADE_FUNC_SDC) SDC_FILES="$(GRADE_SDC_FILES)" \
               LAYOUT_SETTINGS=$(GRADE_SETTINGS_MK) SIGNOFF_CONFIG=signoff/$(GRADE).toml FEEDS=signoff/$(GRADE)_feeds.toml \
               GATE_CHECK_PERIOD=+period_ns=$(GRADE_PERIOD) EARLY_OUT=$(GRADE_HOME)/signoff-early
# The pictures' names go in the environment, since the routed picture's rule sets its own
GRADE_MAKE   = PICTURE=runs/$(GRADE)_placed.png PICTURE_DEF=$(GRADE_FLOW)/3_2_place_detail.def \
               ROUTED_PICTURE=runs/$(GRADE)_routed.png \
               $(MAKE) --no-print-directory $(GRADE_VARS)

.PHONY: grade grade-lock grade-ci
grade: grade-signoff-flow

# The lock check, with the design description's check so that a run without the lock beside it still judges
grade-lock: $(GRADE_SRC)/design.json
	$(SIGNOFF) run signoff/$(GRADE).toml --only lock,design --out $(GRADE_HOME)/signoff-lock -j $(THREADS)

# In CI: the lock, the grade's flow through placement with the early sign-off, and the macro access check in
# both simulators
grade-ci: grade-lock grade-flow-ci grade-early sram-cycle-check sram-cycle-check-selftest sram-cycle-xcheck \
          sram-cycle-xcheck-selftest

grade-%: $(GRADE_SRC)/design.json
	+$(GRADE_MAKE) $*

# ----------------------------------------------------------------------------
# Macro access spacing
# ----------------------------------------------------------------------------

# Every bench run of the grade, with a check bound into the corner turn that fails when a macro is enabled on
# two consecutive clk cycles, or when its read data are taken less than two cycles after a read or after any
# other access. It covers the two-cycle path of the grade's constraints. The register run streams nothing.
SRAM_CHECK_DIR      := $(GRADE_HOME)/sram_cycle_check
SRAM_CHECK_SELFTEST := $(GRADE_HOME)/sram_cycle_check_selftest
SRAM_CHECK_BENCH     = $(GRADE_SRC)/tb/afft_cell_models.sv $(GRADE_SRC)/tb/afft_tb.sv grade/afft_sram_cycle_check.sv
SRAM_CHECK_PERIOD    = +period_ns=$(GRADE_PERIOD)
SRAM_CHECK_LIMIT    := 120

.PHONY: sram-cycle-check sram-cycle-check-selftest

# $(call sram_check_build,RTL,BIND,FOLDER)
define sram_check_build
	@rm -rf $(3)/obj && mkdir -p $(3)
	@echo "verilator: afft_tb with the macro access check in $(3)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(3)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" \
	    $(GATE_CHECK_SRAM) $(1) $(SRAM_CHECK_BENCH) $(2) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

$(SRAM_CHECK_DIR)/obj/afft_tb: $(GRADE_SRC)/design.json $(SRAM_CHECK_BENCH) grade/afft_sram_cycle_bind.sv grade/grade.mk
	$(call sram_check_build,$(GRADE_RTL),grade/afft_sram_cycle_bind.sv,$(SRAM_CHECK_DIR))

sram-cycle-check: $(SRAM_CHECK_DIR)/obj/afft_tb
	@python3 scripts/bench_runs.py $(GRADE_SRC)/design.json $(BENCH_EXTRA_RUNS) > $(SRAM_CHECK_DIR)/runs.txt
	@test -s $(SRAM_CHECK_DIR)/runs.txt
	@runs=0; passed=0; captures=0; \
	 while IFS= read -r plusargs; do \
	     log=$(SRAM_CHECK_DIR)/$$(echo "$$plusargs" | sed 's/ +cases=.*//' | tr -d '+' | tr ' =/' '___').log; \
	     runs=$$((runs + 1)); \
	     timeout $(SRAM_CHECK_LIMIT) $(SRAM_CHECK_DIR)/obj/afft_tb $$plusargs $(SRAM_CHECK_PERIOD) +verilator+quiet > $$log 2>&1; \
	     last=$$(grep -v -e '^- ' -e '^sram cycle check on' $$log | tail -n 1); \
	     check=$$(grep '^sram cycle check on' $$log); \
	     case "$$check" in *" 0 faults") ;; *) last="$${last:-no output}, check: $${check:-not on}";; esac; \
	     captures=$$((captures + $$(echo "$$check" | sed -n 's/.* \([0-9]*\) captures.*/\1/p'))); \
	     if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "sram-cycle-check: $${plusargs%% +cases=*}: $$check"; \
	     else echo "sram-cycle-check: $${plusargs%% +cases=*}: $${last:-no output}"; fi; \
	 done < $(SRAM_CHECK_DIR)/runs.txt; \
	 echo "sram-cycle-check: $$passed of $$runs runs pass, $$captures captures checked"; \
	 [ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$captures -gt 0 ]

# ECO 3's corner turn reads each macro on four consecutive cycles; with the same check its smoke run must fail.
# Its capture flops have no enable, so the capture side of the check is left unconnected there.
$(SRAM_CHECK_SELFTEST)/obj/afft_tb: $(eco3_SRC)/design.json $(SRAM_CHECK_BENCH) grade/afft_sram_cycle_bind.sv grade/grade.mk
	@mkdir -p $(SRAM_CHECK_SELFTEST)
	sed 's/(capture_enable)/(8'"'"'d0)/' grade/afft_sram_cycle_bind.sv > $(SRAM_CHECK_SELFTEST)/bind.sv
	grep -q "(8'd0)" $(SRAM_CHECK_SELFTEST)/bind.sv
	$(call sram_check_build,$(eco3_RTL),$(SRAM_CHECK_SELFTEST)/bind.sv,$(SRAM_CHECK_SELFTEST))

sram-cycle-check-selftest: $(SRAM_CHECK_SELFTEST)/obj/afft_tb
	@timeout $(SRAM_CHECK_LIMIT) $(SRAM_CHECK_SELFTEST)/obj/afft_tb +test=smoke +cases=$(eco3_SRC)/tests/cases \
	    +verilator+quiet > $(SRAM_CHECK_SELFTEST)/smoke.log 2>&1; \
	 status=$$?; grep -m 1 'sram cycle check:' $(SRAM_CHECK_SELFTEST)/smoke.log; \
	 if [ $$status -ne 0 ] && grep -q 'sram cycle check: macro [0-7] accessed on two consecutive clk cycles' $(SRAM_CHECK_SELFTEST)/smoke.log; \
	 then echo "sram-cycle-check-selftest: the one-cycle read schedule of ECO 3 fails the check"; \
	 else echo "sram-cycle-check-selftest: the one-cycle read schedule was not caught (exit $$status)"; exit 1; fi

# The same runs in the four-state simulator with the kit's macro and clock gate models, where an unknown or
# floating enable after reset is also a fault. Together they take under a minute.
SRAM_XCHECK_DIR      := $(GRADE_HOME)/sram_cycle_xcheck
SRAM_XCHECK_SELFTEST := $(GRADE_HOME)/sram_cycle_xcheck_selftest

.PHONY: sram-cycle-xcheck sram-cycle-xcheck-selftest

# $(call sram_xcheck_list,BIND,LIST)
define sram_xcheck_list
	@mkdir -p $(dir $(2))
	@{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_SRC)/design.json; \
	   echo $(GRADE_SRC)/tb/afft_tb.sv; \
	   echo grade/afft_sram_cycle_check.sv; \
	   echo $(1); \
	   echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
	   echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	   echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; } > $(2)
endef

$(SRAM_XCHECK_DIR)/bench.f: $(GRADE_SRC)/design.json grade/grade.mk
	$(call sram_xcheck_list,grade/afft_sram_cycle_bind.sv,$@)

# One target a bench run, named in runs.txt. The marker is written only when the simulator exits 0.
$(SRAM_XCHECK_DIR)/%.pass:
	$(call four_state_step,$(SRAM_XCHECK_DIR)/bench.f,afft_tb,$$(sed -n 's/^$* //p' $(SRAM_XCHECK_DIR)/runs.txt) $(SRAM_CHECK_PERIOD),$(SRAM_XCHECK_DIR)/$*.log)
	@touch $@

# The runs go through one inner make, since each parse of the makefiles costs about two seconds. The
# simulator may read its standard input, so it gets none.
sram-cycle-xcheck: $(SRAM_XCHECK_DIR)/bench.f grade/afft_sram_cycle_check.sv grade/afft_sram_cycle_bind.sv
	@python3 scripts/bench_runs.py --named $(GRADE_SRC)/design.json $(BENCH_EXTRA_RUNS) > $(SRAM_XCHECK_DIR)/runs.txt
	@test -s $(SRAM_XCHECK_DIR)/runs.txt
	@rm -f $(SRAM_XCHECK_DIR)/*.log $(SRAM_XCHECK_DIR)/*.pass; \
	 timeout $$(($$(wc -l < $(SRAM_XCHECK_DIR)/runs.txt) * $(SRAM_CHECK_LIMIT))) $(MAKE) --no-print-directory -k \
	     $$(sed 's|^\([^ ]*\) .*|$(SRAM_XCHECK_DIR)/\1.pass|' $(SRAM_XCHECK_DIR)/runs.txt) \
	     < /dev/null > $(SRAM_XCHECK_DIR)/runs.log 2>&1; \
	 runs=0; passed=0; accesses=0; captures=0; \
	 while read -r name plusargs; do \
	     log=$(SRAM_XCHECK_DIR)/$$name.log; \
	     runs=$$((runs + 1)); \
	     last=$$(grep -v '^sram cycle check' $$log 2> /dev/null | tail -n 1); \
	     check=$$(grep '^sram cycle check on' $$log 2> /dev/null); \
	     case "$$check" in *" 0 faults") ;; *) last="$${last:-no output}, check: $${check:-not on}";; esac; \
	     [ -f $(SRAM_XCHECK_DIR)/$$name.pass ] || last="$${last:-no output}, simulator failed"; \
	     count=$$(echo "$$check" | sed -n 's/.* \([0-9]*\) accesses.*/\1/p'); \
	     accesses=$$((accesses + $${count:-0})); \
	     count=$$(echo "$$check" | sed -n 's/.* \([0-9]*\) captures.*/\1/p'); \
	     captures=$$((captures + $${count:-0})); \
	     if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "sram-cycle-xcheck: $${plusargs%% +cases=*}: $$check"; \
	     else echo "sram-cycle-xcheck: $${plusargs%% +cases=*}: $${last:-no output}"; fi; \
	 done < $(SRAM_XCHECK_DIR)/runs.txt; \
	 echo "sram-cycle-xcheck: $$passed of $$runs runs pass in four states, $$accesses accesses and $$captures captures checked"; \
	 [ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ $$accesses -gt 0 ] && [ $$captures -gt 0 ]

# Macro 1's enable floats whenever the macro is accessed, in the check's view only, so the bench itself passes
# and the smoke run must fail on the check alone
$(SRAM_XCHECK_SELFTEST)/bench.f: $(GRADE_SRC)/design.json grade/afft_sram_cycle_bind.sv grade/grade.mk
	@mkdir -p $(@D)
	sed 's/(macro_enable)/({macro_enable[7:2], macro_enable[1] ? 1'"'"'bz : 1'"'"'b0, macro_enable[0]})/' \
	    grade/afft_sram_cycle_bind.sv > $(@D)/bind.sv
	grep -q "1'bz" $(@D)/bind.sv
	$(call sram_xcheck_list,$(@D)/bind.sv,$@)

$(SRAM_XCHECK_SELFTEST)/smoke.pass:
	$(call four_state_step,$(SRAM_XCHECK_SELFTEST)/bench.f,afft_tb,+test=smoke +cases=$(GRADE_SRC)/tests/cases $(SRAM_CHECK_PERIOD),$(SRAM_XCHECK_SELFTEST)/smoke.log)
	@touch $@

sram-cycle-xcheck-selftest: $(SRAM_XCHECK_SELFTEST)/bench.f grade/afft_sram_cycle_check.sv
	@rm -f $(SRAM_XCHECK_SELFTEST)/smoke.log $(SRAM_XCHECK_SELFTEST)/smoke.pass; \
	 timeout $(SRAM_CHECK_LIMIT) $(MAKE) --no-print-directory $(SRAM_XCHECK_SELFTEST)/smoke.pass \
	     < /dev/null > $(SRAM_XCHECK_SELFTEST)/run.log 2>&1; \
	 status=$$?; grep -m 1 'sram cycle check:' $(SRAM_XCHECK_SELFTEST)/smoke.log; \
	 if [ $$status -ne 0 ] && grep -q '^BENCH PASS' $(SRAM_XCHECK_SELFTEST)/smoke.log \
	     && grep -q 'sram cycle check: macro 1 enable is unknown (z) after reset' $(SRAM_XCHECK_SELFTEST)/smoke.log; \
	 then echo "sram-cycle-xcheck-selftest: a floating enable of macro 1 fails the check"; \
	 else echo "sram-cycle-xcheck-selftest: the floating enable was not caught (exit $$status)"; exit 1; fi

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The grade's pin table is committed. It is written again from ECO 3's routed DEF on request only, so that
# the grade's flow does not wait for the late changes.
.PHONY: grade-pins
grade-pins: $(eco3_FLOW)/6_final.def scripts/pin_places.py
	python3 scripts/pin_places.py --def $< --source "the routed DEF of ECO 3" --out grade/afft_150_pins.txt
