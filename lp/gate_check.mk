# ----------------------------------------------------------------------------
# gate_check.mk    Power patch clock gate check and its self-test
# ----------------------------------------------------------------------------

# The patched source copy gives the design description, RTL, bench and vectors. Both gate checks are bound
# into the bench, so every run shows the former's gates and the power patch's gates. The stepping and the
# 1024-word derivative share the recipes, each target with its own CHECK_NAME, CHECK_SRC, CHECK_DIR and
# CHECK_DEFINES.
LP_SRC       ?= build/afft_lp/src
LP_CHECK_DIR ?= build/afft_lp/gate_check

LP_CHECK_FILE  := lp/afft_lp_gate_check.sv
LP_CHECK_RTL    = $(addprefix $(LP_SRC)/,$(RTL_BASE_FILES))
LP_CHECK_LIMIT := 120

# Bench files of a source copy
lp_check_bench = $(addprefix $(1)/tb/,afft_cell_models.sv afft_tb.sv afft_tb_gate_check.sv) $(LP_CHECK_FILE)

.PHONY: lp-gate-check lp-gate-check-selftest

# $(call lp_check_build,RTL,FOLDER,SOURCE COPY,DEFINES)
define lp_check_build
	@rm -rf $(2)/obj && mkdir -p $(2)
	@echo "verilator: afft_tb with both gate checks in $(2)"
	@verilator --binary --timing -DFUNCTIONAL $(4) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(2)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" \
	    $(GATE_CHECK_SRAM) $(1) $(call lp_check_bench,$(3)) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call lp_check_run,FOLDER,PLUSARGS,LOG), with the bench's last line in $last and the check's closing line
# in $faults. The check prints its open rates after the bench's verdict, and Verilator's closing lines start
# with a dash, so both are left out of $last.
lp_check_run = timeout $(LP_CHECK_LIMIT) $(1)/obj/afft_tb $(2) $(GATE_CHECK_PERIOD) +verilator+quiet > $(3) 2>&1; \
               last=$$(grep -v -e '^- ' -e '^lp gate check: ' $(3) | tail -n 1); \
               faults=$$(grep '^lp gate check: [0-9]* faults' $(3))

# ----------------------------------------------------------------------------
# Every bench run
# ----------------------------------------------------------------------------

# Every run of the design description and every extra run must end in BENCH PASS with both checks on and no fault of the new
# gates. The workload's open rates are printed at the end.
define lp_gate_check_recipe
	@python3 scripts/bench_runs.py $(CHECK_SRC)/design.json $(BENCH_EXTRA_RUNS) | sed 's|+cases=[^ ]*|+cases=$(CHECK_SRC)/tests/cases|' > $(CHECK_DIR)/runs.txt
	@test -s $(CHECK_DIR)/runs.txt
	@runs=0; passed=0; \
	 while IFS= read -r plusargs; do \
	     name=$$(echo "$${plusargs%% +cases=*}" | tr -d '+' | tr ' =/' '___'); \
	     log=$(CHECK_DIR)/$$name.log; \
	     runs=$$((runs + 1)); \
	     $(call lp_check_run,$(CHECK_DIR),$$plusargs,$$log); \
	     grep -q 'former clock gate check on' $$log || last="$${last:-no output}, former gate check not on"; \
	     grep -q 'lp clock gate check on' $$log || last="$${last:-no output}, lp gate check not on"; \
	     case "$$faults" in "lp gate check: 0 faults"*) ;; *) last="$${last:-no output}, $${faults:-no fault count}";; esac; \
	     if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "$(CHECK_NAME): $$name: BENCH PASS"; \
	     else echo "$(CHECK_NAME): $$name: $${last:-no output}"; fi; \
	 done < $(CHECK_DIR)/runs.txt; \
	 grep '^lp gate check: ' $(CHECK_DIR)/test_workload.log 2>/dev/null | sed 's/^lp gate check: /$(CHECK_NAME): workload: /'; \
	 echo "$(CHECK_NAME): $$passed of $$runs runs pass"; \
	 [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]
endef

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# One gate's enable is tied high in a copy of the RTL. The bench cannot see it, so the smoke run must pass
# with the check reporting only, and fail with the check on, on the check's own message.
LP_MUTANT_FILE := afft_corner_turn.sv
LP_MUTANT_GATE := u_transport_clock_gate
LP_MUTANT_TEXT := lp gate check: u_corner_turn.u_transport_clock_gate passed a clock edge while

# $(call lp_mutant_copy,RTL,FOLDER), the copy's files in FOLDER/rtl
define lp_mutant_copy
	@rm -rf $(2)/rtl && mkdir -p $(2)/rtl
	@cp $(1) $(2)/rtl/
	sed -i '/$(LP_MUTANT_GATE) *(/,/);/s/\(\.enable *\)(.*)/\1(1'"'"'b1)/' $(2)/rtl/$(LP_MUTANT_FILE)
	@! cmp -s $(filter %/$(LP_MUTANT_FILE),$(1)) $(2)/rtl/$(LP_MUTANT_FILE) \
	    || { echo "$(CHECK_NAME)-selftest: the enable of $(LP_MUTANT_GATE) in $(LP_MUTANT_FILE) did not change"; exit 1; }
	@diff $(filter %/$(LP_MUTANT_FILE),$(1)) $(2)/rtl/$(LP_MUTANT_FILE) | grep "^>" | grep -q "\.enable *(1'b1)" \
	    || { echo "$(CHECK_NAME)-selftest: no enable of $(LP_MUTANT_GATE) tied high"; exit 1; }
endef

define lp_gate_check_selftest_recipe
	@$(call lp_check_run,$(CHECK_DIR)/mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases +lp_gate_report_only,$(CHECK_DIR)/mutant/report_only.log); \
	 echo "$(CHECK_NAME)-selftest: check reporting only: $${last:-no output}, $${faults:-no fault count}"; \
	 case "$$last/$$faults" in \
	     "BENCH PASS/lp gate check: 0 faults"*) echo "$(CHECK_NAME)-selftest: the check saw no fault in the mutant"; exit 1;; \
	     "BENCH PASS/lp gate check: "*" faults"*) ;; \
	     *) echo "$(CHECK_NAME)-selftest: the bench alone does not pass the mutant"; exit 1;; \
	 esac; \
	 $(call lp_check_run,$(CHECK_DIR)/mutant,+test=smoke +cases=$(CHECK_SRC)/tests/cases,$(CHECK_DIR)/mutant/smoke.log); \
	 echo "$(CHECK_NAME)-selftest: check on: $${last:-no output}"; \
	 case "$$last" in \
	     "BENCH FAIL"*"first: $(LP_MUTANT_TEXT)"*) echo "$(CHECK_NAME)-selftest: the mutant fails the smoke run on the check";; \
	     *) echo "$(CHECK_NAME)-selftest: the mutant was not caught"; exit 1;; \
	 esac
endef

# ----------------------------------------------------------------------------
# The stepping
# ----------------------------------------------------------------------------

lp-gate-check lp-gate-check-selftest $(LP_CHECK_DIR)/obj/afft_tb $(LP_CHECK_DIR)/mutant/obj/afft_tb: \
    private CHECK_NAME = lp-gate-check
lp-gate-check lp-gate-check-selftest $(LP_CHECK_DIR)/obj/afft_tb $(LP_CHECK_DIR)/mutant/obj/afft_tb: \
    private CHECK_SRC = $(LP_SRC)
lp-gate-check lp-gate-check-selftest $(LP_CHECK_DIR)/obj/afft_tb $(LP_CHECK_DIR)/mutant/obj/afft_tb: \
    private CHECK_DIR = $(LP_CHECK_DIR)

$(LP_CHECK_DIR)/obj/afft_tb: $(LP_SRC)/design.json $(LP_CHECK_RTL) $(call lp_check_bench,$(LP_SRC)) lp/gate_check.mk
	$(call lp_check_build,$(LP_CHECK_RTL),$(LP_CHECK_DIR),$(LP_SRC))

lp-gate-check: $(LP_CHECK_DIR)/obj/afft_tb
	$(lp_gate_check_recipe)

$(LP_CHECK_DIR)/mutant/obj/afft_tb: $(LP_SRC)/design.json $(LP_CHECK_RTL) $(call lp_check_bench,$(LP_SRC)) lp/gate_check.mk
	$(call lp_mutant_copy,$(LP_CHECK_RTL),$(LP_CHECK_DIR)/mutant)
	$(call lp_check_build,$(addprefix $(LP_CHECK_DIR)/mutant/rtl/,$(notdir $(LP_CHECK_RTL))),$(LP_CHECK_DIR)/mutant,$(LP_SRC))

lp-gate-check-selftest: $(LP_CHECK_DIR)/mutant/obj/afft_tb
	$(lp_gate_check_selftest_recipe)
