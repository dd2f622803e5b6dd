# ----------------------------------------------------------------------------
# verify.mk    Model, testbench and own checks of afft
# ----------------------------------------------------------------------------

VERIFY_DIR := build/verify
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: model model-selftest bench xcheck xcheck-selftest xcheck-broken ci signoff

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

# The committed vectors must equal a fresh run of their generator
model:
	python3 model/test_model.py
	python3 model/schedule_check.py
	@rm -rf $(VERIFY_DIR)/cases && mkdir -p $(VERIFY_DIR)/cases
	python3 model/gen_cases.py --out $(VERIFY_DIR)/cases > $(VERIFY_DIR)/gen_cases.log
	diff -r -q tests/cases $(VERIFY_DIR)/cases

# A broken schedule must fail the check
model-selftest:
	@mkdir -p $(VERIFY_DIR)
	! python3 model/schedule_check.py --loop 9 > $(VERIFY_DIR)/schedule_broken.log 2>&1
	grep -q '^schedule check: FAIL ([0-9]* violations)' $(VERIFY_DIR)/schedule_broken.log
	@echo "model-selftest: a 9-cycle loop fails the schedule check"

# ----------------------------------------------------------------------------
# Testbench and mutants
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(VERIFY_DIR)/signoff -j $(THREADS)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# A revision's copy gives its own design description and check bench
XCHECK_DESIGN ?= design.json
XCHECK_BENCH  ?= tb/afft_xcheck_tb.sv
XCHECK_DIR    ?= $(VERIFY_DIR)

$(XCHECK_DIR)/xcheck.f: $(XCHECK_DESIGN) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	@{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_DESIGN); \
	   echo $(XCHECK_BENCH); \
	   echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   echo $(KIT_REF)/sg13g2_sram/verilog/$(MACRO_MASTER).v; \
	   echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	   echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; } > $@

xcheck: $(XCHECK_DIR)/xcheck.f
	$(call four_state_step,$<,afft_xcheck_tb,,$(XCHECK_DIR)/xcheck.log)

# Without a reset the flops stay unknown, and the check must say so
xcheck-selftest: $(XCHECK_DIR)/xcheck.f
	! $(MAKE) --no-print-directory xcheck-broken
	grep -q 'XCHECK FAIL: [0-9]* checks saw an unknown control output' $(XCHECK_DIR)/xcheck_broken.log
	@echo "xcheck-selftest: a design left without reset fails the check"

xcheck-broken: $(XCHECK_DIR)/xcheck.f
	$(call four_state_step,$<,afft_xcheck_tb,+no_reset,$(XCHECK_DIR)/xcheck_broken.log)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_CHECKS := model model-selftest bench eco-bench xcheck xcheck-selftest gate-check gate-check-selftest reset-start-selftest flow-ci \
             equivalence place early check-floorplan check-floorplan-selftest scan-sim scan-sim-selftest grade-ci narrow-ci \
             lp-ci d1024-ci eco4-ci
CI_JOBS   ?= 3

# The checks write folders of their own, so up to CI_JOBS of them run side by side to keep CI within 20 minutes
.PHONY: ci
ci:
	+$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Rebuilds the base revision, the three late changes, the speed grade, the narrow-slot derivative, the
# low-power stepping, the 1024-word derivative and its late change to GDS, then runs the sign-off command and the project's own
# checks on each revision, every one even after a failure; outside CI. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and SIGNOFF_FLAGS=--release applies the release bars. The newer layouts' checks run in their
# own flow settings, with the spare sites' self-test and the cost of the SoC's fill besides, the speed grade's
# macro access check, the low-power stepping's clock gate check and the 1024-word derivative's mapping checks.
#
# Every layout and source copy is built before the first sign-off starts, and each revision's sign-off reads
# only its own copy, so SIGNOFF_JOBS revisions can be signed off side by side, each with SIGNOFF_THREADS. The
# layouts themselves are built with THREADS, whose pinned value makes them repeat exactly.
SIGNOFF_REVISIONS := afft:build/flow:. afft_eco1:build/eco1/flow:build/eco1/src afft_eco2:build/eco2/flow:build/eco2/src \
                     afft_eco3:build/eco3/flow:build/eco3/src afft_150:build/afft_150/flow:build/afft_150/src \
                     afft_narrow:build/afft_narrow/flow:build/afft_narrow/src afft_lp:build/afft_lp/flow:build/afft_lp/src \
                     afft_1024:build/afft_1024/flow:build/afft_1024/src \
                     afft_1024_eco4:build/afft_1024_eco4/flow:build/afft_1024_eco4/src
SIGNOFF_JOBS      ?= 1
SIGNOFF_THREADS   ?= $(THREADS)
SIGNOFF_NAMES     := $(foreach revision,$(SIGNOFF_REVISIONS),$(word 1,$(subst :, ,$(revision))))
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval SIGNOFF_FLOW_$(word 1,$(subst :, ,$(revision))) := $(word 2,$(subst :, ,$(revision)))))
$(foreach revision,$(SIGNOFF_REVISIONS),$(eval SIGNOFF_SRC_$(word 1,$(subst :, ,$(revision))) := $(word 3,$(subst :, ,$(revision)))))

# ECO 2 adds three flops, two of them on the status flags' leaves kept for them, and ECO 3 keeps them
SIGNOFF_SETTING_afft_eco2   = ADDED_FLOPS=build/eco2/flow/reports/eco_changes.txt
SIGNOFF_CHECKS_afft_eco2    = check-floorplan-eco-selftest
SIGNOFF_SETTING_afft_eco3   = ADDED_FLOPS=build/eco2/flow/reports/eco_changes.txt
SIGNOFF_SETTING_afft_150    = $(GRADE_VARS) FILL_REVISION=afft_150
SIGNOFF_CHECKS_afft_150     = sram-cycle-check sram-cycle-xcheck sram-cycle-xcheck-selftest check-spares-selftest fill-cost
SIGNOFF_SETTING_afft_narrow = $(NARROW_VARS) FILL_REVISION=afft_narrow
SIGNOFF_CHECKS_afft_narrow  = check-spares-selftest fill-cost
SIGNOFF_SETTING_afft_lp     = $(LP_VARS) FILL_REVISION=afft_lp
SIGNOFF_CHECKS_afft_lp      = lp-gate-check lp-gate-check-selftest lp-input-compare lp-input-compare-selftest \
                              lp-mux-check lp-mux-check-selftest check-spares-selftest fill-cost
SIGNOFF_SETTING_afft_1024   = $(D1024_VARS) FILL_REVISION=afft_1024
SIGNOFF_CHECKS_afft_1024    = d1024-gate-check d1024-gate-check-selftest d1024-input-compare d1024-input-compare-selftest \
                              d1024-mux-check d1024-mux-check-selftest d1024-mapping-check d1024-mapping-check-selftest \
                              d1024-former-compare d1024-former-compare-selftest d1024-gate-check-row-selftest d1024-gate-check-pipe-selftest \
                              d1024-latency-check d1024-latency-check-selftest check-floorplan-selftest check-pins-selftest \
                              check-spares-selftest fill-cost
SIGNOFF_SETTING_afft_1024_eco4 = $(D1024_VARS) SPARE_USED_SITES="$(ECO4_USED_SITES)" \
                                 CLOCK_REPORT_REGISTERS="$(foreach site,$(ECO4_USED_SITES),spare_$(site)_flop)"
SIGNOFF_CHECKS_afft_1024_eco4  = $(ECO4_CHECKS)


# One revision's sign-off and own checks, which run one at a time; its status goes to a file, which the whole
# sign-off reads
signoff-revision-%:
	@mkdir -p build/signoff; rm -f build/signoff/status_$*.txt; status=0; \
	 $(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff/$* -j $(SIGNOFF_THREADS) || status=1; \
	 $(MAKE) --no-print-directory own-checks-$* || status=1; \
	 echo "signoff: $* done, status $$status"; echo $$status > build/signoff/status_$*.txt

# One revision's own checks alone, every one even after a failure
own-checks-%:
	$(MAKE) --no-print-directory -k -j 1 $(SIGNOFF_SETTING_$*) xcheck gate-check scan-sim clock-report check-floorplan \
	    $(SIGNOFF_CHECKS_$*) CHECK_FLOW=$(SIGNOFF_FLOW_$*) \
	    XCHECK_DESIGN=$(SIGNOFF_SRC_$*)/design.json XCHECK_BENCH=$(SIGNOFF_SRC_$*)/tb/afft_xcheck_tb.sv \
	    XCHECK_DIR=build/verify/$* GATE_CHECK_DESIGN=$(SIGNOFF_SRC_$*)/design.json \
	    GATE_CHECK_TB=$(SIGNOFF_SRC_$*)/tb/afft_tb.sv GATE_CHECK_DIR=build/verify/$*/gate_check

signoff: signoff-flow eco-flow grade narrow lp d1024 eco4
	@rm -f $(foreach name,$(SIGNOFF_NAMES),build/signoff/status_$(name).txt)
	-+$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-revision-,$(SIGNOFF_NAMES))
	@status=0; \
	 for name in $(SIGNOFF_NAMES); do \
	     result=$$(cat build/signoff/status_$$name.txt 2> /dev/null || echo "no status"); \
	     echo "signoff: $$name: $$([ "$$result" = 0 ] && echo passed || echo "failed ($$result)")"; \
	     [ "$$result" = 0 ] || status=1; \
	 done; exit $$status

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------

# Routine runs leave the extra rules out; this run takes them, on the same routed GDS, with time-outs
# long enough for the single-core groups on this die. EXTRA_DRC_REVISION names the revision's configuration
# (afft, afft_eco2, afft_eco3, afft_150, afft_narrow, afft_lp, afft_1024, afft_1024_eco4); each revision has its own configuration copy
# and out folder.
EXTRA_DRC_REVISION ?= afft
EXTRA_DRC_CONFIG   := build/configs/$(EXTRA_DRC_REVISION)_extra_drc.toml
EXTRA_DRC_PATIENCE ?= 12
EXTRA_DRC_LAYOUT_afft      := signoff-flow
EXTRA_DRC_LAYOUT_afft_eco1 := eco1
EXTRA_DRC_LAYOUT_afft_eco2 := eco2
EXTRA_DRC_LAYOUT_afft_eco3 := eco3
EXTRA_DRC_LAYOUT_afft_150  := grade
EXTRA_DRC_LAYOUT_afft_narrow := narrow
EXTRA_DRC_LAYOUT_afft_lp     := lp
EXTRA_DRC_LAYOUT_afft_1024   := d1024
EXTRA_DRC_LAYOUT_afft_1024_eco4 := eco4

.PHONY: drc-extra
drc-extra: $(EXTRA_DRC_LAYOUT_$(EXTRA_DRC_REVISION))
	@[ -n "$(EXTRA_DRC_LAYOUT_$(EXTRA_DRC_REVISION))" ] || { echo "drc-extra: no revision $(EXTRA_DRC_REVISION)"; exit 1; }
	@mkdir -p $(dir $(EXTRA_DRC_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's/^design  = .*/&\npatience = $(EXTRA_DRC_PATIENCE)/' signoff/$(EXTRA_DRC_REVISION).toml > $(EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_CONFIG)
	grep -q '^patience = ' $(EXTRA_DRC_CONFIG)
	$(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc --out build/signoff/extra_drc_$(EXTRA_DRC_REVISION) -j $(THREADS)

# ----------------------------------------------------------------------------
# Former clock gate check
# ----------------------------------------------------------------------------

# The check file reaches inside the design, which the sign-off's bench must not do, so it runs here. A
# revision's copy gives its own design description and bench, and the check file and the cell model are
# taken from the bench's folder.
GATE_CHECK_DESIGN ?= design.json
GATE_CHECK_TB     ?= tb/afft_tb.sv
GATE_CHECK_DIR    ?= $(VERIFY_DIR)/gate_check
GATE_MUTANT_DIR   ?= $(VERIFY_DIR)/gate_check_mutant

GATE_CHECK_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATE_CHECK_DESIGN))
GATE_CHECK_BENCH   = $(dir $(GATE_CHECK_TB))afft_cell_models.sv $(GATE_CHECK_TB) $(dir $(GATE_CHECK_TB))afft_tb_gate_check.sv
GATE_CHECK_SRAM   := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,$(MACRO_MASTER).v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATE_CHECK_PERIOD := +period_ns=8.333
GATE_CHECK_LIMIT  := 120

.PHONY: gate-check gate-check-selftest

# The C++ compile of the bench's main initial block takes most of the build, so it is built with -Og,
# which takes about 30 s against 80 s at the default -Os and runs as fast.
GATE_CHECK_OPT := OPT_FAST=-Og OPT_SLOW=-O0 OPT_GLOBAL=-Og

# $(call gate_check_build,RTL,FOLDER)
define gate_check_build
	@rm -rf $(2)/obj && mkdir -p $(2)
	@echo "verilator: afft_tb with the gate check in $(2)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(2)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" \
	    $(GATE_CHECK_SRAM) $(1) $(GATE_CHECK_BENCH) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call gate_check_run,FOLDER,PLUSARGS,LOG), with the bench's last line in $last. Verilator's closing
# lines start with a dash and are skipped.
gate_check_run = timeout $(GATE_CHECK_LIMIT) $(1)/obj/afft_tb $(2) $(GATE_CHECK_PERIOD) +verilator+quiet > $(3) 2>&1; \
                 last=$$(grep -v '^- ' $(3) | tail -n 1)

$(GATE_CHECK_DIR)/obj/afft_tb: $(GATE_CHECK_DESIGN) $(GATE_CHECK_RTL) $(GATE_CHECK_BENCH) verify.mk
	$(call gate_check_build,$(GATE_CHECK_RTL),$(GATE_CHECK_DIR))

# Runs of the bench beyond the design description's twelve, which the sign-off's bench check takes at most.
# The own checks that run every bench run take them too.
BENCH_EXTRA_RUNS := +test=reset_start

# Every run of the design description and every extra run must end in BENCH PASS with the gate check on
gate-check: $(GATE_CHECK_DIR)/obj/afft_tb
	@python3 scripts/bench_runs.py $(GATE_CHECK_DESIGN) $(BENCH_EXTRA_RUNS) > $(GATE_CHECK_DIR)/runs.txt
	@test -s $(GATE_CHECK_DIR)/runs.txt
	@runs=0; passed=0; \
	 while IFS= read -r plusargs; do \
	     log=$(GATE_CHECK_DIR)/$$(echo "$$plusargs" | tr -d '+' | tr ' =/' '___').log; \
	     runs=$$((runs + 1)); \
	     $(call gate_check_run,$(GATE_CHECK_DIR),$$plusargs,$$log); \
	     grep -q 'former clock gate check on' $$log || last="$${last:-no output}, gate check not on"; \
	     if [ "$$last" = "BENCH PASS" ]; then passed=$$((passed + 1)); else echo "gate-check: $$plusargs: $${last:-no output}"; fi; \
	 done < $(GATE_CHECK_DIR)/runs.txt; \
	 echo "gate-check: $$passed of $$runs runs pass"; \
	 [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]

# The mutant that the sign-off's mutant check leaves alive, gather_valid stuck at 1 in the former's
# output_valid, must fail the smoke run on the gate check
GATE_MUTANT_FILE := afft_array_former.sv
GATE_MUTANT_LINE := 298
GATE_MUTANT_RTL   = $(addprefix $(GATE_MUTANT_DIR)/rtl/,$(notdir $(GATE_CHECK_RTL)))
GATE_MUTANT_TEXT := the former's pipeline clock gate has enable 1 while staging rows

$(GATE_MUTANT_DIR)/obj/afft_tb: $(GATE_CHECK_DESIGN) $(GATE_CHECK_RTL) $(GATE_CHECK_BENCH) verify.mk
	@rm -rf $(GATE_MUTANT_DIR)/rtl && mkdir -p $(GATE_MUTANT_DIR)/rtl
	@cp $(GATE_CHECK_RTL) $(GATE_MUTANT_DIR)/rtl/
	sed -i '$(GATE_MUTANT_LINE)s/<= gather_valid & ~gather_scan;/<= 1'"'"'b1 \& ~gather_scan;/' $(GATE_MUTANT_DIR)/rtl/$(GATE_MUTANT_FILE)
	@sed -n '$(GATE_MUTANT_LINE)p' $(GATE_MUTANT_DIR)/rtl/$(GATE_MUTANT_FILE) | grep -q "output_valid *<= 1'b1 & ~gather_scan;" \
	    || { echo "gate-check-selftest: line $(GATE_MUTANT_LINE) of $(GATE_MUTANT_FILE) did not change"; exit 1; }
	$(call gate_check_build,$(GATE_MUTANT_RTL),$(GATE_MUTANT_DIR))

gate-check-selftest: $(GATE_MUTANT_DIR)/obj/afft_tb
	@$(call gate_check_run,$(GATE_MUTANT_DIR),+test=smoke,$(GATE_MUTANT_DIR)/smoke.log); \
	 case "$$last" in \
	     "BENCH FAIL"*"$(GATE_MUTANT_TEXT)"*) echo "gate-check-selftest: the mutant fails the smoke run on the gate check";; \
	     *) echo "gate-check-selftest: the mutant was not caught: $${last:-no output}"; exit 1;; \
	 esac

# A copy without the hold of a frame start ahead of the register reset, in which the input slice sees
# cfg_enable alone, must fail run reset_start. So must a copy whose clk register of the hold takes the clk
# reset again, which loads the hold one edge late when the clk reset ends at the edge before the register
# reset acts.
RESET_MUTANT_DIR  = $(GATE_CHECK_DIR)_reset_start
RESET_MUTANT_RTL  = $(addprefix $(RESET_MUTANT_DIR)/rtl/,$(notdir $(GATE_CHECK_RTL)))
RESET_MUTANT_TEXT := was accepted at edge N+1 with CTRL.ENABLE 0
RESET_AHEAD_DIR   = $(GATE_CHECK_DIR)_reset_ahead
RESET_AHEAD_RTL   = $(addprefix $(RESET_AHEAD_DIR)/rtl/,$(notdir $(GATE_CHECK_RTL)))
RESET_AHEAD_TEXT  := and the clk reset ending at N-1 was accepted at edge N+1 with CTRL.ENABLE 0

.PHONY: reset-start-selftest
$(RESET_MUTANT_DIR)/obj/afft_tb: $(GATE_CHECK_DESIGN) $(GATE_CHECK_RTL) $(GATE_CHECK_BENCH) verify.mk
	@rm -rf $(RESET_MUTANT_DIR)/rtl && mkdir -p $(RESET_MUTANT_DIR)/rtl
	@cp $(GATE_CHECK_RTL) $(RESET_MUTANT_DIR)/rtl/
	sed -i 's/assign stream_enable = cfg_enable & ~register_reset_ahead;/assign stream_enable = cfg_enable;/' \
	    $(RESET_MUTANT_DIR)/rtl/afft.sv
	@grep -q 'assign stream_enable = cfg_enable;' $(RESET_MUTANT_DIR)/rtl/afft.sv \
	    || { echo "reset-start-selftest: the hold in afft.sv did not change"; exit 1; }
	$(call gate_check_build,$(RESET_MUTANT_RTL),$(RESET_MUTANT_DIR))

$(RESET_AHEAD_DIR)/obj/afft_tb: $(GATE_CHECK_DESIGN) $(GATE_CHECK_RTL) $(GATE_CHECK_BENCH) verify.mk
	@rm -rf $(RESET_AHEAD_DIR)/rtl && mkdir -p $(RESET_AHEAD_DIR)/rtl
	@cp $(GATE_CHECK_RTL) $(RESET_AHEAD_DIR)/rtl/
	perl -0pi -e 's/always_ff \@\(posedge clk\) begin\n(\s*)register_reset_ahead <= ~register_reset_next_n;/always_ff \@(posedge clk or negedge core_reset_n) begin\n$$1if (!core_reset_n) register_reset_ahead <= 1\x27b0;\n$$1else register_reset_ahead <= ~register_reset_next_n;/' \
	    $(RESET_AHEAD_DIR)/rtl/afft.sv
	@grep -q "if (!core_reset_n) register_reset_ahead <= 1'b0;" $(RESET_AHEAD_DIR)/rtl/afft.sv \
	    || { echo "reset-start-selftest: the clk register of the hold in afft.sv did not change"; exit 1; }
	$(call gate_check_build,$(RESET_AHEAD_RTL),$(RESET_AHEAD_DIR))

reset-start-selftest: $(RESET_MUTANT_DIR)/obj/afft_tb $(RESET_AHEAD_DIR)/obj/afft_tb
	@$(call gate_check_run,$(RESET_MUTANT_DIR),+test=reset_start,$(RESET_MUTANT_DIR)/reset_start.log); \
	 if grep -q '$(RESET_MUTANT_TEXT)' $(RESET_MUTANT_DIR)/reset_start.log && [ "$${last#BENCH FAIL}" != "$$last" ]; then \
	     echo "reset-start-selftest: the copy without the hold fails run reset_start"; \
	 else \
	     echo "reset-start-selftest: the copy without the hold was not caught: $${last:-no output}"; exit 1; \
	 fi
	@$(call gate_check_run,$(RESET_AHEAD_DIR),+test=reset_start,$(RESET_AHEAD_DIR)/reset_start.log); \
	 if grep -q '$(RESET_AHEAD_TEXT)' $(RESET_AHEAD_DIR)/reset_start.log && [ "$${last#BENCH FAIL}" != "$$last" ]; then \
	     echo "reset-start-selftest: the copy with the hold's clk register on the clk reset fails run reset_start at N-1"; \
	 else \
	     echo "reset-start-selftest: the copy with the hold's clk register on the clk reset was not caught: $${last:-no output}"; exit 1; \
	 fi
