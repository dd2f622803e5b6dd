# ----------------------------------------------------------------------------
# lp.mk    The low-power stepping afft_lp
# ----------------------------------------------------------------------------

# The low-power stepping is a fourth layout of the stepping's function: the base sources with the patches of
# ECO 1, 2 and 3 and the stepping's power patch, built from synthesis with the released constraints and the
# base's flow scripts in a flow folder of its own, in the released outline and pins. The released revisions,
# the speed grade and the derivative stay as they are.

LP             := afft_lp
LP_HOME        := build/$(LP)
LP_SRC         := $(LP_HOME)/src
LP_FLOW        := $(LP_HOME)/flow
LP_PATCHES     := $(ECO3_PATCHES) lp/afft_lp.patch
LP_SETTINGS_MK := lp/afft_lp_settings.mk
LP_RTL          = $(addprefix $(LP_SRC)/,$(RTL_BASE_FILES))

include lp/gate_check.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A patched copy of the sources. It is written to a new folder and put in place only when its content differs
# from the copy in place, so that a sign-off reading the copy is never disturbed by a rebuild that changes
# nothing in it.
$(LP_HOME)/stamps/src.sha256: FORCE $(ECO_SOURCE_FILES) $(LP_PATCHES)
	$(STAMP)
$(LP_SRC)/design.json: $(LP_HOME)/stamps/src.sha256
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES),$(LP_HOME)/gen_cases.log)

# Every file of the copy that a rule reads comes with it, so that under make -j no rule looks for one before the
# copy is written
$(LP_RTL) $(LP_SRC)/tb/afft_cell_models.sv $(LP_SRC)/tb/afft_tb.sv $(LP_SRC)/tb/afft_tb_gate_check.sv \
    $(LP_SRC)/tb/afft_xcheck_tb.sv: $(LP_SRC)/design.json ;

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# The base's flow targets, run on the stepping's folder: make lp-place, lp-signoff-flow, lp-timing. The feed
# points that sign-off reads are ECO 3's; the flow writes the stepping's own beside them, and lp-feeds-check
# holds the two equal, so that ECO 3's points lie on the stepping's straps.
LP_VARS = FLOW_DIR=$(LP_FLOW) RTL_FILES="$(LP_RTL)" LAYOUT_SETTINGS=$(LP_SETTINGS_MK) \
          SIGNOFF_CONFIG=signoff/$(LP).toml FEEDS=$(LP_HOME)/feeds.toml EARLY_OUT=$(LP_HOME)/signoff-early
# The pictures' names go in the environment, since the routed picture's rule sets its own
LP_MAKE = PICTURE=runs/$(LP)_placed.png PICTURE_DEF=$(LP_FLOW)/3_2_place_detail.def \
          ROUTED_PICTURE=runs/$(LP)_routed.png \
          $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp lp-lock lp-ci lp-feeds-check lp-power lp-pins
lp: lp-signoff-flow lp-feeds-check

# The lock check, with the design description's check so that a run without the lock beside it still judges
lp-lock: $(LP_SRC)/design.json
	$(SIGNOFF) run signoff/$(LP).toml --only lock,design --out $(LP_HOME)/signoff-lock -j $(THREADS)

# In CI: the lock, the stepping's flow through placement with the early sign-off, its gate check and the input
# slice's compare with ECO 3's
lp-ci: lp-lock lp-flow-ci lp-early lp-gate-check lp-gate-check-selftest lp-input-compare lp-input-compare-selftest \
       lp-mux-check lp-mux-check-selftest

lp-%: $(LP_SRC)/design.json
	+$(LP_MAKE) $*

# Under make -j the steps that build in the stepping's flow folder wait for its flow
lp-early lp-mux-check: lp-flow-ci

lp-feeds-check: lp-signoff-flow
	diff <(sed -n '/^\[power\]/,$$p' signoff/afft_feeds.toml) <(sed -n '/^\[power\]/,$$p' $(LP_HOME)/feeds.toml) > /dev/null \
	    || { echo "lp-feeds-check: the stepping's feed points differ from ECO 3's"; exit 1; }
	@echo "lp-feeds-check: ECO 3's feed points lie on the stepping's straps"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sign-off power check alone on the routed layout, and its table summed by kind and register group against
# ECO 3's of the same check (make lp-power after make lp and make eco3)
LP_POWER_DIR := $(LP_HOME)/signoff-power
ECO3_POWER_DIR := build/signoff/eco3_power

$(ECO3_POWER_DIR)/power/instances.tsv: $(eco3_FLOW)/6_final.def $(eco3_SRC)/design.json
	$(SIGNOFF) run signoff/afft_eco3.toml --only power --out $(ECO3_POWER_DIR) -j $(THREADS)

lp-power: lp $(ECO3_POWER_DIR)/power/instances.tsv
	$(SIGNOFF) run signoff/$(LP).toml --only power --out $(LP_POWER_DIR) -j $(THREADS)
	python3 scripts/power_groups.py $(LP_POWER_DIR)/power/instances.tsv --netlist $(LP_FLOW)/6_final.v \
	    --before $(ECO3_POWER_DIR)/power/instances.tsv --before-netlist $(eco3_FLOW)/6_final.v | tee $(LP_POWER_DIR)/groups.txt

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The stepping's pin table is committed. It is written again from ECO 3's routed DEF on request only, so that
# the stepping's flow does not wait for the late changes.
lp-pins: $(eco3_FLOW)/6_final.def scripts/pin_places.py
	python3 scripts/pin_places.py --def $< --source "the routed DEF of ECO 3" --out lp/afft_lp_pins.txt

# ----------------------------------------------------------------------------
# Load rates
# ----------------------------------------------------------------------------

# The cycles of the workload in which each register group takes a new value, by a probe written from a sign-off
# power table's registers, for the breakdown's rates (make eco3-load-rates, lp-load-rates). ECO 3's run also counts
# the cycles in which some of its load enables are true.
ECO3_LOAD_ENABLES := u_input.copy_open u_input.s_axis_tready u_out_fmt.push u_out_fmt.load u_fft.fft_in_valid

# $(call load_rates_run,SOURCES,TABLE,FOLDER,ENABLES)
define load_rates_run
	@rm -rf $(3) && mkdir -p $(3)
	python3 scripts/load_rates.py $(2) --out $(3)/afft_tb_load_rates.sv $(addprefix --enable ,$(4))
	@echo "verilator: afft_tb with the load-rate probe in $(3)"
	@verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(3)/obj -o afft_tb -j $(THREADS) -MAKEFLAGS "$(GATE_CHECK_OPT)" $(GATE_CHECK_SRAM) \
	    $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json) \
	    $(1)/tb/afft_cell_models.sv $(1)/tb/afft_tb.sv $(3)/afft_tb_load_rates.sv > $(3)/build.log 2>&1 \
	    || { tail -20 $(3)/build.log; exit 1; }
	timeout $(GATE_CHECK_LIMIT) $(3)/obj/afft_tb +test=workload +cases=$(1)/tests/cases $(GATE_CHECK_PERIOD) \
	    +verilator+quiet > $(3)/workload.log 2>&1; status=$$?; grep -q '^BENCH PASS' $(3)/workload.log \
	    || { tail -5 $(3)/workload.log; echo "load rates: the workload run did not pass (exit $$status)"; exit 1; }
	@grep '^load rates' $(3)/workload.log | tee $(3)/rates.txt
endef

.PHONY: eco3-load-rates lp-load-rates
eco3-load-rates: $(ECO3_POWER_DIR)/power/instances.tsv $(eco3_SRC)/design.json scripts/load_rates.py
	$(call load_rates_run,$(eco3_SRC),$<,$(LP_HOME)/load_rates_eco3,$(ECO3_LOAD_ENABLES))

lp-load-rates: $(LP_SRC)/design.json scripts/load_rates.py
	@test -f $(LP_POWER_DIR)/power/instances.tsv || { echo "lp-load-rates: no power table; make lp-power first"; exit 1; }
	$(call load_rates_run,$(LP_SRC),$(LP_POWER_DIR)/power/instances.tsv,$(LP_HOME)/load_rates)

# ----------------------------------------------------------------------------
# Equivalence with ECO 3
# ----------------------------------------------------------------------------

# The stepping's placed netlist against ECO 3's RTL, to see whether the equivalence checker takes the new clock
# gates as load enables. The stepping's own proof (its netlist against its patched RTL) is the sign-off's.
.PHONY: lp-equivalence-eco3
lp-equivalence-eco3: $(eco3_SRC)/design.json
	+$(LP_MAKE) lp-equivalence-eco3-step

.PHONY: lp-equivalence-eco3-step
lp-equivalence-eco3-step: $(LP_FLOW)/3_1_place_global.odb
	$(call equivalence_step,$(eco3_RTL),$(LP_FLOW)/3_1_place_global.v,$(LP_FLOW)/reports/synth/stages,$(LP_HOME)/equivalence_eco3)

# ----------------------------------------------------------------------------
# Input slice against ECO 3's
# ----------------------------------------------------------------------------

# The configuration copy's new load condition must give ECO 3's copy in every cycle. The locked bench's register
# reset always falls while a set is pending, so it cannot see the reset's term; this bench runs the stepping's
# input slice beside ECO 3's on random streams, commits and register resets, and compares every output in every
# cycle, over four seeds. Its selftest drops the reset's term, which must fail it.
LP_COMPARE_DIR   := $(LP_HOME)/input_compare
LP_COMPARE_SEEDS := 1 2 3 4
LP_COMPARE_TERM  := (config_stale | commit_seen | ~cfg_enable)

.PHONY: lp-input-compare lp-input-compare-selftest

# $(call input_compare_build,STEPPING_INPUT,FOLDER[,SOURCE COPY]), the cell models and clock gate from the
# stepping's copy unless another is given
define input_compare_build
	@rm -rf $(2) && mkdir -p $(2)
	sed 's/^module afft_input (/module afft_input_released (/' $(eco3_SRC)/rtl/afft_input.sv > $(2)/afft_input_released.sv
	grep -q '^module afft_input_released (' $(2)/afft_input_released.sv
	@echo "verilator: afft_lp_input_compare_tb in $(2)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_lp_input_compare_tb --Mdir $(2)/obj -o compare -j $(THREADS) \
	    $(or $(3),$(LP_SRC))/tb/afft_cell_models.sv $(or $(3),$(LP_SRC))/rtl/afft_clock_gate.sv $(1) \
	    $(2)/afft_input_released.sv lp/afft_lp_input_compare_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call input_compare_runs,NAME,COMPARE,FOLDER)
define input_compare_runs
	@passed=0; \
	 for seed in $(LP_COMPARE_SEEDS); do \
	     timeout 300 $(2) +seed=$$seed > $(3)/seed_$$seed.log 2>&1; \
	     grep '^input compare' $(3)/seed_$$seed.log | tail -n 1; \
	     grep -q '^input compare PASS' $(3)/seed_$$seed.log && passed=$$((passed + 1)); \
	 done; \
	 echo "$(1): $$passed of $(words $(LP_COMPARE_SEEDS)) seeds pass"; [ $$passed -eq $(words $(LP_COMPARE_SEEDS)) ]
endef

# $(call input_compare_selftest_run,NAME,COMPARE,FOLDER)
define input_compare_selftest_run
	@timeout 300 $(2) +seed=1 > $(3)/seed_1.log 2>&1; \
	 grep '^input compare' $(3)/seed_1.log | tail -n 1; \
	 if grep -q '^input compare FAIL' $(3)/seed_1.log; \
	 then echo "$(1): the copy without the register reset's term fails the compare"; \
	 else echo "$(1): the copy without the register reset's term was not caught"; exit 1; fi
endef

$(LP_COMPARE_DIR)/obj/compare: $(LP_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv
	$(call input_compare_build,$(LP_SRC)/rtl/afft_input.sv,$(LP_COMPARE_DIR))

lp-input-compare: $(LP_COMPARE_DIR)/obj/compare
	$(call input_compare_runs,lp-input-compare,$<,$(LP_COMPARE_DIR))

$(LP_COMPARE_DIR)_selftest/obj/compare: $(LP_SRC)/design.json $(eco3_SRC)/design.json lp/afft_lp_input_compare_tb.sv lp/lp.mk
	@mkdir -p $(LP_COMPARE_DIR)_selftest
	sed '/assign copy_load /s/copy_open & $(LP_COMPARE_TERM)/copy_open \& (config_stale | commit_seen)/' $(LP_SRC)/rtl/afft_input.sv \
	    > $(LP_COMPARE_DIR)_selftest.sv
	! cmp -s $(LP_SRC)/rtl/afft_input.sv $(LP_COMPARE_DIR)_selftest.sv
	$(call input_compare_build,$(LP_COMPARE_DIR)_selftest.sv,$(LP_COMPARE_DIR)_selftest)

lp-input-compare-selftest: $(LP_COMPARE_DIR)_selftest/obj/compare
	$(call input_compare_selftest_run,lp-input-compare-selftest,$<,$(LP_COMPARE_DIR)_selftest)

# ----------------------------------------------------------------------------
# Multiplexers kept behind the gates
# ----------------------------------------------------------------------------

# Where a gated register's data input is a live bus, its load enable is kept beside the gate, so that the data
# input holds while the gate is shut. The function does not need it, because the gate opens on the same
# condition, so no bench sees it go: the sign-off's mutant check leaves alive the register file's read data with
# read_ready stuck at 1 as its load condition. This check holds every such register to a load enable in the
# synthesized netlist, and its selftest synthesizes that mutant, which must fail it.
LP_MUX_KEPT    := u_out_fmt.buffer u_out_fmt.m_axis_tdata u_out_fmt.m_axis_tlast u_out_fmt.m_axis_tuser \
                  u_out_fmt.head_done u_input.beat_data u_input.beat_last u_input.beat_user u_input.copy_map \
                  u_input.copy_scale u_regs.s_axil_rdata
LP_SURVIVOR_DIR := $(LP_HOME)/mux_check_selftest

# $(call mux_check,NETLIST)
define mux_check
	@status=0; \
	 for name in $(LP_MUX_KEPT); do \
	     pattern="^ *sg13g2_[a-z0-9_]* \\\\$$(echo $$name | sed 's/\./\\./g')[[\$$]"; \
	     flops=$$(grep -c "$$pattern" $(1)); \
	     enabled=$$(grep "$$pattern" $(1) | grep -c '\$$_[A-Z]*DFFE_'); \
	     echo "lp-mux-check: $$name: $$enabled of $$flops flops with a load enable"; \
	     [ $$flops -gt 0 ] && [ $$enabled -eq $$flops ] || status=1; \
	 done; exit $$status
endef

.PHONY: lp-mux-check lp-mux-check-selftest
lp-mux-check: $(LP_SRC)/design.json
	+$(LP_MAKE) lp-mux-check-step

.PHONY: lp-mux-check-step
lp-mux-check-step: $(LP_FLOW)/1_synth.v
	$(call mux_check,$<)

# $(call mux_survivor_synthesis,RTL,FOLDER,NETLIST): the survivor's copy of the RTL, synthesized
define mux_survivor_synthesis
	@rm -rf $(2) && mkdir -p $(2)/rtl
	cp $(1) $(2)/rtl/
	sed -i '/always_ff @(posedge read_clock/,/^    end$$/s/end else if (read_ready) begin/end else if (1'"'"'b1) begin/' \
	    $(2)/rtl/afft_regs.sv
	! cmp -s $(filter %/afft_regs.sv,$(1)) $(2)/rtl/afft_regs.sv
	$(call synthesis_step,$(addprefix $(2)/rtl/,$(notdir $(1))),$(FLOW_SDC),$(3),$(2)/reports,$(2)/synth.log)
endef

# $(call mux_survivor_check,NAME,FOLDER,STEP)
define mux_survivor_check
	@if $(MAKE) --no-print-directory $(3) > $(2)/check.log 2>&1; \
	 then cat $(2)/check.log; echo "$(1): the mutant was not caught"; exit 1; fi
	@grep 'u_regs.s_axil_rdata' $(2)/check.log
	@grep -q '^lp-mux-check: u_regs.s_axil_rdata: 0 of 32 flops with a load enable' $(2)/check.log
	@echo "$(1): the read data without their load enable fail the check"
endef

$(LP_SURVIVOR_DIR)/1_synth.v: $(LP_SRC)/design.json lp/lp.mk
	$(call mux_survivor_synthesis,$(LP_RTL),$(LP_SURVIVOR_DIR),$@)

lp-mux-check-selftest: $(LP_SURVIVOR_DIR)/1_synth.v
	$(call mux_survivor_check,lp-mux-check-selftest,$(LP_SURVIVOR_DIR),lp-mux-check-selftest-step)

.PHONY: lp-mux-check-selftest-step
lp-mux-check-selftest-step:
	$(call mux_check,$(LP_SURVIVOR_DIR)/1_synth.v)
