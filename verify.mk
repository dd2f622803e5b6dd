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
	! python3 model/schedule_check.py --loop 9 > $(VERIFY_DIR)/schedule_broken.log 2>&1
	@echo "model-selftest: a 9-cycle loop fails the schedule check"

# ----------------------------------------------------------------------------
# Testbench and mutants
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(VERIFY_DIR)/signoff -j $(THREADS)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

$(VERIFY_DIR)/xcheck.f: design.json tb/afft_xcheck_tb.sv
	@mkdir -p $(@D)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   echo tb/afft_xcheck_tb.sv; \
	   echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	   echo $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
	   echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	   echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; } > $@

xcheck: $(VERIFY_DIR)/xcheck.f
	$(call four_state_step,$<,afft_xcheck_tb,,$(VERIFY_DIR)/xcheck.log)

# Without a reset the flops stay unknown, and the check must say so
xcheck-selftest: $(VERIFY_DIR)/xcheck.f
	! $(MAKE) --no-print-directory xcheck-broken
	@echo "xcheck-selftest: a design left without reset fails the check"

xcheck-broken: $(VERIFY_DIR)/xcheck.f
	$(call four_state_step,$<,afft_xcheck_tb,+no_reset,$(VERIFY_DIR)/xcheck_broken.log)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model model-selftest bench xcheck xcheck-selftest flow-ci equivalence place early check-floorplan check-floorplan-selftest scan-sim scan-sim-selftest
	@echo "ci: $(words $^) passed, 0 failed"

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Rebuilds the level to GDS and runs the sign-off command and the project's own checks; outside CI.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff: signoff-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/afft -j $(THREADS); status=$$?; \
	 $(MAKE) --no-print-directory xcheck scan-sim clock-report check-floorplan || exit 1; exit $$status

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------

# Routine runs leave the extra rules out; this run takes them, on the same routed GDS, with time-outs
# long enough for the single-core groups on this die
EXTRA_DRC_CONFIG := build/configs/afft_extra_drc.toml
EXTRA_DRC_PATIENCE ?= 12

.PHONY: drc-extra
drc-extra: signoff-flow
	@mkdir -p $(dir $(EXTRA_DRC_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	    -e 's/^design  = .*/&\npatience = $(EXTRA_DRC_PATIENCE)/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_CONFIG)
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_CONFIG)
	grep -q '^patience = ' $(EXTRA_DRC_CONFIG)
	$(SIGNOFF) run $(EXTRA_DRC_CONFIG) --only drc --out build/signoff/extra_drc -j $(THREADS)
