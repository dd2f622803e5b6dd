# ----------------------------------------------------------------------------
# latency.mk    Output beat latency against the low-power stepping
# ----------------------------------------------------------------------------

# A revision's bench runs and the stepping's, each with the latency probe bound in, and every output beat's
# cycle compared. Runs other than exact hold the rule given by scripts/latency_check.py: the interrupt run's
# bench holds each load's last input beat until the output of the load before has left, and the stall run's
# sink draws its ready pattern from the random stream that its input driver shares.
LATENCY_CYCLES     := 4
LATENCY_TEST_RULES := interrupt=input stalls=sink
LATENCY_PROBE      := d1024/afft_latency_probe.sv
LATENCY_SCRIPT     := scripts/latency_check.py
LATENCY_LIMIT      := 120
LATENCY_REFERENCE  := $(LP_HOME)/latency
LATENCY_LP_SRAM    := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# The selftest's copy carries one more read stage between the half select and the transport
LATENCY_MUTANT_FILE  := afft_corner_turn.sv
LATENCY_MUTANT_PATCH := d1024/afft_1024_read_stage.patch
LATENCY_MUTANT_TEST  := workload
LATENCY_MUTANT_LAG   := +5

latency_bench = $(addprefix $(1)/tb/,afft_cell_models.sv afft_tb.sv) $(LATENCY_PROBE)

# $(call latency_build,RTL,SRAM MODEL,SOURCE COPY,FOLDER)
define latency_build
	@rm -rf $(4)/obj && mkdir -p $(4)
	@echo "verilator: afft_tb with the latency probe in $(4)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(4)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" \
	    $(2) $(1) $(call latency_bench,$(3)) > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; exit 1; }
endef

# $(call latency_runs,NAME,SOURCE COPY,FOLDER,OPTIONS)
latency_runs = python3 $(LATENCY_SCRIPT) run --name $(1) --design $(2)/design.json --cases $(2)/tests/cases \
               --binary $(3)/obj/afft_tb --out $(3) --jobs $(THREADS) --limit $(LATENCY_LIMIT) \
               --plusarg=$(GATE_CHECK_PERIOD) $(4)

# $(call latency_compare,NAME,FOLDER)
latency_compare = python3 $(LATENCY_SCRIPT) compare --name $(1) --reference $(LATENCY_REFERENCE) --revision $(2) \
                  --cycles $(LATENCY_CYCLES) $(addprefix --rule ,$(LATENCY_TEST_RULES))

# ----------------------------------------------------------------------------
# The stepping
# ----------------------------------------------------------------------------

$(LATENCY_REFERENCE)/obj/afft_tb: $(LP_SRC)/design.json $(LP_RTL) $(call latency_bench,$(LP_SRC)) d1024/latency.mk
	$(call latency_build,$(LP_RTL),$(LATENCY_LP_SRAM),$(LP_SRC),$(LATENCY_REFERENCE))

$(LATENCY_REFERENCE)/runs.txt: $(LATENCY_REFERENCE)/obj/afft_tb $(LATENCY_SCRIPT)
	$(call latency_runs,lp-latency-runs,$(LP_SRC),$(LATENCY_REFERENCE))

# ----------------------------------------------------------------------------
# A revision
# ----------------------------------------------------------------------------

# The check on every run of the revision's design description, and the selftest on the copy with one more read
# stage, whose bench must pass and whose beats must miss the figure
# $(call latency_check_rules,NAME,SOURCE COPY,RTL,FOLDER,SRAM MODEL)
define latency_check_rules
.PHONY: $(1)-latency-check $(1)-latency-check-selftest

$(4)/obj/afft_tb: $(2)/design.json $(3) $(call latency_bench,$(2)) d1024/latency.mk
	$$(call latency_build,$(3),$(5),$(2),$(4))

$(1)-latency-check: $(4)/obj/afft_tb $(LATENCY_REFERENCE)/runs.txt
	@$$(call latency_runs,$(1)-latency-check,$(2),$(4)) | tail -n 1; \
	 $$(call latency_compare,$(1)-latency-check,$(4))

$(4)_selftest/obj/afft_tb: $(2)/design.json $(3) $(call latency_bench,$(2)) $(LATENCY_MUTANT_PATCH) d1024/latency.mk
	@rm -rf $(4)_selftest/rtl && mkdir -p $(4)_selftest/rtl
	@cp $(3) $(4)_selftest/rtl/
	patch -s --no-backup-if-mismatch $(4)_selftest/rtl/$(LATENCY_MUTANT_FILE) < $(LATENCY_MUTANT_PATCH)
	@grep -q '^ *ct_valid *<= held_valid;' $(4)_selftest/rtl/$(LATENCY_MUTANT_FILE) \
	    || { echo "$(1)-latency-check-selftest: no read stage added to $(LATENCY_MUTANT_FILE)"; exit 1; }
	$$(call latency_build,$$(addprefix $(4)_selftest/rtl/,$$(notdir $(3))),$(5),$(2),$(4)_selftest)

$(1)-latency-check-selftest: $(4)_selftest/obj/afft_tb $(LATENCY_REFERENCE)/runs.txt
	@$$(call latency_runs,$(1)-latency-check-selftest,$(2),$(4)_selftest,--only $(LATENCY_MUTANT_TEST)) \
	    | tee $(4)_selftest/runs.log | grep -v ' runs pass$$$$'; \
	 $$(call latency_compare,$(1)-latency-check-selftest,$(4)_selftest) > $(4)_selftest/compare.log; status=$$$$?; \
	 grep ': FAIL (exact), ' $(4)_selftest/compare.log | cut -c1-240; \
	 grep -q ' BENCH PASS$$$$' $(4)_selftest/runs.log \
	     || { echo "$(1)-latency-check-selftest: the bench does not pass the copy with one more read stage"; exit 1; }; \
	 if [ $$$$status -eq 1 ] && grep -q ': FAIL (exact), .* first: beat 0 of epoch 0 lags by $(LATENCY_MUTANT_LAG)$$$$' $(4)_selftest/compare.log; \
	 then echo "$(1)-latency-check-selftest: the copy with one more read stage fails the check"; \
	 else echo "$(1)-latency-check-selftest: the copy with one more read stage was not caught"; exit 1; fi
endef

$(eval $(call latency_check_rules,d1024,$(D1024_SRC),$(D1024_RTL),$(D1024_HOME)/latency,$(D1024_SRAM_MODEL)))
