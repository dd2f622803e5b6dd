# ----------------------------------------------------------------------------
# compare.mk    Own checks of the derivative's corner turn
# ----------------------------------------------------------------------------

.PHONY: d1024-mapping-check d1024-mapping-check-selftest d1024-former-compare d1024-former-compare-selftest

# ----------------------------------------------------------------------------
# Corner-turn map
# ----------------------------------------------------------------------------

# The derivative's map and read words against the input's order and the former's, with a cycle simulation of a
# gate written beside the read of the one before. Each wrong map of the selftest must fail it.
D1024_MAPPING_DIR       := $(D1024_HOME)/mapping_check
D1024_MAPPING_MUTATIONS := no-swap column read-word no-pair

d1024-mapping-check:
	python3 d1024/mapping_check.py

d1024-mapping-check-selftest:
	@mkdir -p $(D1024_MAPPING_DIR)
	@status=0; \
	 for mutation in $(D1024_MAPPING_MUTATIONS); do \
	     log=$(D1024_MAPPING_DIR)/$$mutation.log; \
	     python3 d1024/mapping_check.py --mutate $$mutation > $$log 2>&1; result=$$?; \
	     if [ $$result -eq 1 ] && grep -q '^mapping check: FAIL ([0-9]* violations)' $$log; \
	     then echo "d1024-mapping-check-selftest: $$mutation: $$(tail -n 1 $$log)"; \
	     else echo "d1024-mapping-check-selftest: $$mutation was not caught (exit $$result)"; status=1; fi; \
	 done; exit $$status

# ----------------------------------------------------------------------------
# Former output against the stepping's
# ----------------------------------------------------------------------------

# The derivative's corner turn and former beside the stepping's, each pair with an input of its own that sends the
# same samples under its own flow control, on random gaps, drops, maps, stalls, freezes and resets. The beats
# leaving the two formers are compared in order over four seeds. The selftest's corner turn does not swap the
# columns for odd cells, which must fail the compare.
D1024_FORMER_DIR   := $(D1024_HOME)/former_compare
D1024_FORMER_SEEDS := 1 2 3 4
D1024_FORMER_LIMIT := 240
D1024_FORMER_TB    := d1024/afft_1024_former_compare_tb.sv
D1024_FORMER_SRAM  := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                       RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# $(call former_compare_build,DERIVATIVE_CORNER_TURN,FOLDER)
define former_compare_build
	@rm -rf $(2) && mkdir -p $(2)
	sed 's/^module afft_corner_turn (/module afft_corner_turn_stepping (/' $(LP_SRC)/rtl/afft_corner_turn.sv \
	    > $(2)/afft_corner_turn_stepping.sv
	grep -q '^module afft_corner_turn_stepping (' $(2)/afft_corner_turn_stepping.sv
	sed 's/^module afft_array_former (/module afft_array_former_stepping (/' $(LP_SRC)/rtl/afft_array_former.sv \
	    > $(2)/afft_array_former_stepping.sv
	grep -q '^module afft_array_former_stepping (' $(2)/afft_array_former_stepping.sv
	@echo "verilator: afft_1024_former_compare_tb in $(2)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_1024_former_compare_tb --Mdir $(2)/obj -o former_compare -j $(THREADS) \
	    $(D1024_FORMER_SRAM) $(D1024_SRC)/tb/afft_cell_models.sv $(D1024_SRC)/rtl/afft_clock_gate.sv \
	    $(LP_SRC)/rtl/afft_sram_512x64.sv $(2)/afft_corner_turn_stepping.sv $(2)/afft_array_former_stepping.sv \
	    $(D1024_SRC)/rtl/afft_sram_1024x64.sv $(1) $(D1024_SRC)/rtl/afft_array_former.sv \
	    $(D1024_FORMER_TB) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

$(D1024_FORMER_DIR)/obj/former_compare: $(D1024_SRC)/design.json $(LP_SRC)/design.json $(D1024_FORMER_TB) \
                                        d1024/compare.mk
	$(call former_compare_build,$(D1024_SRC)/rtl/afft_corner_turn.sv,$(D1024_FORMER_DIR))

d1024-former-compare: $(D1024_FORMER_DIR)/obj/former_compare
	@passed=0; \
	 for seed in $(D1024_FORMER_SEEDS); do \
	     timeout $(D1024_FORMER_LIMIT) $< +seed=$$seed > $(D1024_FORMER_DIR)/seed_$$seed.log 2>&1; status=$$?; \
	     line=$$(grep '^former compare \(PASS\|FAIL\)' $(D1024_FORMER_DIR)/seed_$$seed.log | tail -n 1); \
	     echo "seed $$seed: $${line:-no verdict (exit $$status)}"; \
	     [ $$status -eq 0 ] && grep -q '^former compare PASS' $(D1024_FORMER_DIR)/seed_$$seed.log \
	         && passed=$$((passed + 1)); \
	 done; \
	 echo "d1024-former-compare: $$passed of $(words $(D1024_FORMER_SEEDS)) seeds pass"; \
	 [ $$passed -eq $(words $(D1024_FORMER_SEEDS)) ]

# The un-rotation takes lane k from column k for every cell
$(D1024_FORMER_DIR)_selftest/obj/former_compare: $(D1024_SRC)/design.json $(LP_SRC)/design.json $(D1024_FORMER_TB) \
                                                 d1024/compare.mk
	@mkdir -p $(@D)
	sed '/^ *assign unrotated = /s/= .*;/= select_data;/' $(D1024_SRC)/rtl/afft_corner_turn.sv \
	    > $(D1024_FORMER_DIR)_selftest.sv
	! cmp -s $(D1024_SRC)/rtl/afft_corner_turn.sv $(D1024_FORMER_DIR)_selftest.sv
	$(call former_compare_build,$(D1024_FORMER_DIR)_selftest.sv,$(D1024_FORMER_DIR)_selftest)

d1024-former-compare-selftest: $(D1024_FORMER_DIR)_selftest/obj/former_compare
	@timeout $(D1024_FORMER_LIMIT) $< +seed=1 > $(D1024_FORMER_DIR)_selftest/seed_1.log 2>&1; \
	 grep '^former compare \(PASS\|FAIL\)' $(D1024_FORMER_DIR)_selftest/seed_1.log | tail -n 1; \
	 if grep -q '^former compare FAIL (seed 1, [1-9][0-9]* beats differ' $(D1024_FORMER_DIR)_selftest/seed_1.log; \
	 then echo "d1024-former-compare-selftest: the corner turn without the swap for odd cells fails the compare"; \
	 else echo "d1024-former-compare-selftest: the corner turn without the swap for odd cells was not caught"; exit 1; fi
