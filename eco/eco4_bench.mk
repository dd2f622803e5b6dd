# ----------------------------------------------------------------------------
# eco4_bench.mk    Directed framing run and its mutants
# ----------------------------------------------------------------------------

# Run framing of the revision's bench, built as the other own checks build the bench in Verilator with
# -DFUNCTIONAL. The C++ goes through make so that the builds of a target share THREADS jobs. The bench's main
# initial block takes most of the compile, about 25 s at -O0 against 60 s at -Og, and the run lasts a few
# seconds either way.
ECO4_FRAMING_DIR      := $(ECO4_HOME)/bench_framing
ECO4_MUTANT_DIR       := $(ECO4_HOME)/bench_mutants
ECO4_FRAMING_PLUSARGS  = +test=framing +cases=$(ECO4_SRC)/tests/cases $(GATE_CHECK_PERIOD)
ECO4_FRAMING_LIMIT    := 120
ECO4_FRAMING_BENCH     = $(ECO4_SRC)/tb/afft_cell_models.sv $(ECO4_SRC)/tb/afft_tb.sv
ECO4_FRAMING_OPT      := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: eco4-framing eco4-framing-mutants

# $(call eco4_framing_build,RTL,FOLDER)
define eco4_framing_build
	@rm -rf $(2)/obj && mkdir -p $(2)
	@echo "verilator: afft_tb in $(2)"
	@verilator --cc --exe --main --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module afft_tb --Mdir $(2)/obj -o afft_tb $(D1024_SRAM_MODEL) $(1) $(ECO4_FRAMING_BENCH) \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	@+$(MAKE) --no-print-directory -C $(2)/obj -f Vafft_tb.mk $(ECO4_FRAMING_OPT) >> $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; exit 1; }
endef

# $(call eco4_framing_run,FOLDER), with the bench's last line in $last and the count of ERROR lines on FRAMING in
# $framing. Verilator's closing lines start with a dash and are skipped.
eco4_framing_run = timeout $(ECO4_FRAMING_LIMIT) $(1)/obj/afft_tb $(ECO4_FRAMING_PLUSARGS) +verilator+quiet \
                       > $(1)/framing.log 2>&1; \
                   last=$$(grep -v '^- ' $(1)/framing.log | tail -n 1); \
                   framing=$$(grep -c '^ERROR: .*FRAMING' $(1)/framing.log)

# ----------------------------------------------------------------------------
# Revision and afft_1024
# ----------------------------------------------------------------------------

# The patched bench on the revision's RTL must pass, and on afft_1024's RTL, which has no framing cause, it must
# fail on FRAMING and not on the ID alone
$(ECO4_FRAMING_DIR)/revision/obj/afft_tb: $(ECO4_SRC)/design.json $(ECO4_RTL) eco/eco4_bench.mk
	$(call eco4_framing_build,$(ECO4_RTL),$(ECO4_FRAMING_DIR)/revision)

$(ECO4_FRAMING_DIR)/afft_1024/obj/afft_tb: $(ECO4_SRC)/design.json $(D1024_SRC)/design.json $(D1024_RTL) eco/eco4_bench.mk
	$(call eco4_framing_build,$(D1024_RTL),$(ECO4_FRAMING_DIR)/afft_1024)

eco4-framing: $(ECO4_SRC)/design.json $(D1024_SRC)/design.json
	+@$(MAKE) --no-print-directory -j $(THREADS) $(ECO4_FRAMING_DIR)/revision/obj/afft_tb \
	    $(ECO4_FRAMING_DIR)/afft_1024/obj/afft_tb
	@status=0; \
	 $(call eco4_framing_run,$(ECO4_FRAMING_DIR)/revision); \
	 echo "eco4-framing: revision: $${last:-no output}"; \
	 [ "$$last" = "BENCH PASS" ] || status=1; \
	 $(call eco4_framing_run,$(ECO4_FRAMING_DIR)/afft_1024); \
	 echo "eco4-framing: afft_1024: $${last:-no output}"; \
	 echo "eco4-framing: afft_1024: $$framing ERROR lines on FRAMING"; \
	 case "$$last" in "BENCH FAIL"*) [ "$$framing" -gt 0 ] || status=1;; *) status=1;; esac; \
	 if [ $$status -eq 0 ]; then echo "eco4-framing: the run passes on the revision and fails on afft_1024"; \
	 else echo "eco4-framing: FAIL"; fi; \
	 exit $$status

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is one sed on a copy of the revision's RTL, with the file it edits and a text that the edited file
# must then hold
ECO4_MUTANTS := no-set every-error raw-strobe tuser-right no-discard

ECO4_MUTANT_TITLE_no-set      := FRAMING never set
ECO4_MUTANT_FILE_no-set       := afft_input.sv
ECO4_MUTANT_SED_no-set        := /stream_framing <= beat_loaded/s/<= beat_loaded .*;/<= 1'b0;/
ECO4_MUTANT_TEXT_no-set       := stream_framing <= 1'b0;

ECO4_MUTANT_TITLE_every-error := set on every stream error
ECO4_MUTANT_FILE_every-error  := afft_regs.sv
ECO4_MUTANT_SED_every-error   := /framing_flag *<= stream_framing/s/<= stream_framing |/<= stream_error |/
ECO4_MUTANT_TEXT_every-error  := <= stream_error | (framing_flag & ~error_clear);

ECO4_MUTANT_TITLE_raw-strobe  := cleared for the whole clear strobe
ECO4_MUTANT_FILE_raw-strobe   := afft_regs.sv
ECO4_MUTANT_SED_raw-strobe    := /framing_flag *<= stream_framing/s/~error_clear)/~error_clear_strobe)/
ECO4_MUTANT_TEXT_raw-strobe   := <= stream_framing | (framing_flag & ~error_clear_strobe);

ECO4_MUTANT_TITLE_tuser-right := set only with tuser right
ECO4_MUTANT_FILE_tuser-right  := afft_input.sv
ECO4_MUTANT_SED_tuser-right   := /stream_framing <= beat_loaded/s/(beat_last != beat_last_expected);/(beat_last != beat_last_expected) \& (beat_user == frame_start_next);/
ECO4_MUTANT_TEXT_tuser-right  := & (beat_last != beat_last_expected) & (beat_user == frame_start_next);

ECO4_MUTANT_TITLE_no-discard  := set on a discarded beat
ECO4_MUTANT_FILE_no-discard   := afft_input.sv
ECO4_MUTANT_SED_no-discard    := /stream_framing <= beat_loaded/s/ & ~beat_discard//
ECO4_MUTANT_TEXT_no-discard   := stream_framing <= beat_loaded & (beat_last != beat_last_expected);

ECO4_MUTANT_BINARIES = $(foreach mutant,$(ECO4_MUTANTS),$(ECO4_MUTANT_DIR)/$(mutant)/obj/afft_tb)

# The copy must differ from the revision in exactly one line, which holds the mutant's text
$(ECO4_MUTANT_DIR)/%/obj/afft_tb: $(ECO4_SRC)/design.json $(ECO4_RTL) eco/eco4_bench.mk
	@rm -rf $(ECO4_MUTANT_DIR)/$*/rtl && mkdir -p $(ECO4_MUTANT_DIR)/$*/rtl
	@cp $(ECO4_RTL) $(ECO4_MUTANT_DIR)/$*/rtl/
	sed -i -e "$(ECO4_MUTANT_SED_$*)" $(ECO4_MUTANT_DIR)/$*/rtl/$(ECO4_MUTANT_FILE_$*)
	@changed=$$(diff $(ECO4_SRC)/rtl/$(ECO4_MUTANT_FILE_$*) $(ECO4_MUTANT_DIR)/$*/rtl/$(ECO4_MUTANT_FILE_$*) | grep -c '^>'); \
	 [ "$$changed" -eq 1 ] && grep -q -F -e "$(ECO4_MUTANT_TEXT_$*)" $(ECO4_MUTANT_DIR)/$*/rtl/$(ECO4_MUTANT_FILE_$*) \
	     || { echo "eco4-framing-mutants: $*: the sed changed $$changed lines of $(ECO4_MUTANT_FILE_$*), not the one expected"; exit 1; }
	$(call eco4_framing_build,$(addprefix $(ECO4_MUTANT_DIR)/$*/rtl/,$(notdir $(ECO4_RTL))),$(ECO4_MUTANT_DIR)/$*)

# Every mutant must fail the run on FRAMING. A mutant that passes, or fails on anything else, fails the target.
eco4-framing-mutants: $(ECO4_SRC)/design.json
	+@$(MAKE) --no-print-directory -j $(THREADS) $(ECO4_MUTANT_BINARIES)
	@caught=0; \
	 $(foreach mutant,$(ECO4_MUTANTS), \
	     $(call eco4_framing_run,$(ECO4_MUTANT_DIR)/$(mutant)); \
	     echo "eco4-framing-mutants: $(mutant) ($(ECO4_MUTANT_TITLE_$(mutant))): $${last:-no output}"; \
	     if [ "$${last#BENCH FAIL}" != "$$last" ] && [ "$$framing" -gt 0 ]; then caught=$$((caught + 1)); fi;) \
	 echo "eco4-framing-mutants: $$caught of $(words $(ECO4_MUTANTS)) mutants fail the run on FRAMING"; \
	 [ $$caught -eq $(words $(ECO4_MUTANTS)) ]
