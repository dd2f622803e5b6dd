# ----------------------------------------------------------------------------
# gate_check.mk    Power patch clock gate check and its self-test
# ----------------------------------------------------------------------------

# The patched source copy gives the design description, RTL, bench and vectors. Both gate checks are bound
# into the bench, so every run shows the former's gates and the power patch's gates.
LP_SRC       ?= build/afft_lp/src
LP_CHECK_DIR ?= build/afft_lp/gate_check

LP_CHECK_FILE  := lp/afft_lp_gate_check.sv
LP_CHECK_RTL    = $(addprefix $(LP_SRC)/,$(RTL_BASE_FILES))
LP_CHECK_BENCH  = $(addprefix $(LP_SRC)/tb/,afft_cell_models.sv afft_tb.sv afft_tb_gate_check.sv) $(LP_CHECK_FILE)
LP_CHECK_LIMIT := 120

.PHONY: lp-gate-check lp-gate-check-selftest

# $(call lp_check_build,RTL,FOLDER)
define lp_check_build
	@rm -rf $(2)/obj && mkdir -p $(2)
	@echo "verilator: afft_tb with both gate checks in $(2)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(2)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" \
	    $(GATE_CHECK_SRAM) $(1) $(LP_CHECK_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call lp_check_run,FOLDER,PLUSARGS,LOG), with the bench's last line in $last and the check's closing line
# in $faults. The check prints its open rates after the bench's verdict, and Verilator's closing lines start
# with a dash, so both are left out of $last.
lp_check_run = timeout $(LP_CHECK_LIMIT) $(1)/obj/afft_tb $(2) $(GATE_CHECK_PERIOD) +verilator+quiet > $(3) 2>&1; \
               last=$$(grep -v -e '^- ' -e '^lp gate check: ' $(3) | tail -n 1); \
               faults=$$(grep '^lp gate check: [0-9]* faults' $(3))

$(LP_CHECK_DIR)/obj/afft_tb: $(LP_SRC)/design.json $(LP_CHECK_RTL) $(LP_CHECK_BENCH) lp/gate_check.mk
	$(call lp_check_build,$(LP_CHECK_RTL),$(LP_CHECK_DIR))

# ----------------------------------------------------------------------------
# Every bench run
# ----------------------------------------------------------------------------

# Every run of the design description must end in BENCH PASS with both checks on and no fault of the new
# gates. The workload's open rates are printed at the end.
lp-gate-check: $(LP_CHECK_DIR)/obj/afft_tb
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(LP_SRC)/design.json | sed 's|+cases=[^ ]*|+cases=$(LP_SRC)/tests/cases|' > $(LP_CHECK_DIR)/runs.txt
	@test -s $(LP_CHECK_DIR)/runs.txt
	@runs=0; passed=0; \
	 while IFS= read -r plusargs; do \
	     name=$$(echo "$${plusargs%% +cases=*}" | tr -d '+' | tr ' =/' '___'); \
	     log=$(LP_CHECK_DIR)/$$name.log; \
	     runs=$$((runs + 1)); \
	     $(call lp_check_run,$(LP_CHECK_DIR),$$plusargs,$$log); \
	     grep -q 'former clock gate check on' $$log || last="$${last:-no output}, former gate check not on"; \
	     grep -q 'lp clock gate check on' $$log || last="$${last:-no output}, lp gate check not on"; \
	     case "$$faults" in "lp gate check: 0 faults"*) ;; *) last="$${last:-no output}, $${faults:-no fault count}";; esac; \
	     if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "lp-gate-check: $$name: BENCH PASS"; \
	     else echo "lp-gate-check: $$name: $${last:-no output}"; fi; \
	 done < $(LP_CHECK_DIR)/runs.txt; \
	 grep '^lp gate check: ' $(LP_CHECK_DIR)/test_workload.log 2>/dev/null | sed 's/^lp gate check: /lp-gate-check: workload: /'; \
	 echo "lp-gate-check: $$passed of $$runs runs pass"; \
	 [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# One gate's enable is tied high in a copy of the RTL. The bench cannot see it, so the smoke run must pass
# with the check reporting only, and fail with the check on, on the check's own message.
LP_MUTANT_DIR   = $(LP_CHECK_DIR)/mutant
LP_MUTANT_FILE := afft_corner_turn.sv
LP_MUTANT_GATE := u_transport_clock_gate
LP_MUTANT_RTL   = $(addprefix $(LP_MUTANT_DIR)/,$(RTL_BASE_FILES))
LP_MUTANT_TEXT := lp gate check: u_corner_turn.u_transport_clock_gate passed a clock edge while

$(LP_MUTANT_DIR)/obj/afft_tb: $(LP_SRC)/design.json $(LP_CHECK_RTL) $(LP_CHECK_BENCH) lp/gate_check.mk
	@rm -rf $(LP_MUTANT_DIR)/rtl && mkdir -p $(LP_MUTANT_DIR)/rtl
	@cp $(LP_CHECK_RTL) $(LP_MUTANT_DIR)/rtl/
	sed -i '/$(LP_MUTANT_GATE) *(/,/);/s/\(\.enable *\)(.*)/\1(1'"'"'b1)/' $(LP_MUTANT_DIR)/rtl/$(LP_MUTANT_FILE)
	@! cmp -s $(LP_SRC)/rtl/$(LP_MUTANT_FILE) $(LP_MUTANT_DIR)/rtl/$(LP_MUTANT_FILE) \
	    || { echo "lp-gate-check-selftest: the enable of $(LP_MUTANT_GATE) in $(LP_MUTANT_FILE) did not change"; exit 1; }
	@diff $(LP_SRC)/rtl/$(LP_MUTANT_FILE) $(LP_MUTANT_DIR)/rtl/$(LP_MUTANT_FILE) | grep "^>" | grep -q "\.enable *(1'b1)" \
	    || { echo "lp-gate-check-selftest: no enable of $(LP_MUTANT_GATE) tied high"; exit 1; }
	$(call lp_check_build,$(LP_MUTANT_RTL),$(LP_MUTANT_DIR))

lp-gate-check-selftest: $(LP_MUTANT_DIR)/obj/afft_tb
	@$(call lp_check_run,$(LP_MUTANT_DIR),+test=smoke +cases=$(LP_SRC)/tests/cases +lp_gate_report_only,$(LP_MUTANT_DIR)/report_only.log); \
	 echo "lp-gate-check-selftest: check reporting only: $${last:-no output}, $${faults:-no fault count}"; \
	 case "$$last/$$faults" in \
	     "BENCH PASS/lp gate check: 0 faults"*) echo "lp-gate-check-selftest: the check saw no fault in the mutant"; exit 1;; \
	     "BENCH PASS/lp gate check: "*" faults"*) ;; \
	     *) echo "lp-gate-check-selftest: the bench alone does not pass the mutant"; exit 1;; \
	 esac; \
	 $(call lp_check_run,$(LP_MUTANT_DIR),+test=smoke +cases=$(LP_SRC)/tests/cases,$(LP_MUTANT_DIR)/smoke.log); \
	 echo "lp-gate-check-selftest: check on: $${last:-no output}"; \
	 case "$$last" in \
	     "BENCH FAIL"*"first: $(LP_MUTANT_TEXT)"*) echo "lp-gate-check-selftest: the mutant fails the smoke run on the check";; \
	     *) echo "lp-gate-check-selftest: the mutant was not caught"; exit 1;; \
	 esac
