# ----------------------------------------------------------------------------
# tools.mk    Tools, versions and the command of each flow step
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTHESIS   := /usr/local/bin/gatesyn
ROUTER      := /usr/local/bin/laypnr
VIEWER      := /usr/local/bin/openroad
EQUIVALENCE := /usr/local/bin/eqcheck
SIGNOFF     := signoff
STREAMER    := $(PYTHON_EXE)

SYNTHESIS_VERSION   := gatesyn 0.19.0 source=058d8684d804 build=rules
ROUTER_VERSION      := laypnr 0.25.0 source=a6fef608b6be build=plain
VIEWER_VERSION      := 26Q2
EQUIVALENCE_VERSION := eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
# KLayout's module in the Python that streams the GDS; only the GDS stage follows it
STREAMER_VERSION    := $(shell $(STREAMER) -c 'import klayout; print("klayout", klayout.__version__)' 2>&1)
STREAMER_RECORDED   := klayout 0.30.12

THREADS ?= 8

# Installed versions; a stage is redone when one of them changes, and a difference from the recorded ones
# is told
RECORDED_VERSIONS := $(SYNTHESIS_VERSION) $(ROUTER_VERSION) $(VIEWER_VERSION) $(EQUIVALENCE_VERSION)
TOOL_VERSIONS     := $(strip $(shell $(SYNTHESIS) --version 2>&1 | head -1; $(ROUTER) --version 2>&1 | head -1; \
                       $(VIEWER) -version 2>&1 | head -1; $(EQUIVALENCE) --version 2>&1 | head -1))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesis_step,RTL,SDC,NETLIST,REPORTS,LOG[,KEEP_UNITS])
define synthesis_step
	@mkdir -p $(4) $(dir $(5))
	@echo "synthesis: $(3)"
	@start=$$(date +%s); \
	 SYNTH_RTL="$(1)" SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(2) SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(4) \
	 SYNTH_THREADS=$(THREADS) SYNTH_KEEP_UNITS=$(if $(6),1,0) $(SYNTHESIS) tools/synth.tcl > $(5) 2>&1 || { tail -30 $(5); exit 1; }; \
	 echo "synthesis: took $$(( $$(date +%s) - start )) s"
	@! grep -E '^(Warning|ERROR): \[SDC-' $(5) || { echo "synthesis: constraints not read as written"; exit 1; }
	@grep -E 'FLOW-040' $(5)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A constraint whose object is not found is only a warning in the timer: the log check makes it fatal
STA_NOT_FOUND := '\[(WARNING|ERROR) STA-[0-9]+\].*not found'
# The extraction's warning that a net's metal touches another net's, which is a short
EXTRACT_SHORT := '\[(WARNING|ERROR) RCX-0572\]'

# $(call router_step,SCRIPT,LOG[,ENVIRONMENT])
define router_step
	@mkdir -p $(dir $(2)) $(FLOW_DIR)/reports
	@echo "router: $(1) $(3)"
	@start=$$(date +%s); \
	 $(3) $(ROUTER) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }; \
	 echo "router: $(1) took $$(( $$(date +%s) - start )) s"
	@! grep -E $(STA_NOT_FOUND) $(2) || { echo "router: a constraint matches nothing ($(2))"; exit 1; }
	@! grep -E $(EXTRACT_SHORT) $(2) || { echo "router: the extraction found metal of two nets touching ($(2))"; exit 1; }
endef

# $(call viewer_step,SCRIPT,LOG)
define viewer_step
	@mkdir -p $(dir $(2))
	@echo "viewer: $(1)"
	@QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
	 || { tail -30 $(2); exit 1; }
endef

# The cell and macro layouts replace their LEF views; the platform's technology and layer map give the
# layers, and the map puts every pin shape on its metal's drawing and pin datatypes
GDS_LEF   := $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(KIT_VIEWS)/lef/$(MACRO_MASTER).lef
GDS_CELLS := $(KIT_VIEWS)/gds/sg13g2_stdcell.gds $(KIT_VIEWS)/gds/$(MACRO_MASTER).gds

# $(call stream_step,DEF,GDS,LOG)
define stream_step
	@mkdir -p $(dir $(3))
	@echo "stream: $(2)"
	@[ "$(STREAMER_VERSION)" = "$(STREAMER_RECORDED)" ] || echo "tools: installed: $(STREAMER_VERSION)"
	@start=$$(date +%s); \
	 $(STREAMER) flow/gds.py --def $(1) --top $(DESIGN) --tech $(KIT_VIEWS)/sg13g2.lyt --map $(KIT_VIEWS)/sg13g2.map \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(2) > $(3) 2>&1 \
	    || { tail -20 $(3); rm -f $(2); exit 1; }; \
	 tail -1 $(3); echo "stream: took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The simulator of tools/simulator.mk on a gate-level bench with the kit's cell models; timing checks are
# off, since the bench times its flops by an SDF file of its own. The exit status is the simulator's.
# $(call simulation_step,FILELIST,TOP,LOG)
simulation_step = { mkdir -p $(dir $(3)) && $(SIMULATOR) sim -f $(1) --top $(2) -notimingchecks --threads $(THREADS) > $(3) 2>&1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# $(call early_step,CONFIG,DATABASE,OUT)
define early_step
	$(SIGNOFF) run $(1) --early $(2) --out $(3) -j $(THREADS)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real folder
# with its inputs one level below. The scan outputs leave both designs: the RTL ties them low, the
# netlist carries the chains there. Only exit 0 is a pass.
# $(call equivalence_step,RTL,NETLIST,STAGES,FOLDER)
define equivalence_step
	@rm -rf $(4) && mkdir -p $(4)/in
	@echo "equivalence: $(2)"
	@$(SYNTHESIS) ref --top $(DESIGN) --lib $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(MACRO_LIBERTY)/$(MACRO_MASTER)_slow_1p08V_125C.lib --remove-port scan_out \
	    --findings $(4)/in/findings.txt -o $(4)/in/reference.v $(1) > $(4)/reference.log 2>&1 \
	    || { tail -20 $(4)/reference.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,\s*//; s/\boutput\s+\[7:0\]\s+scan_out;/wire [7:0] scan_out;/' \
	    $(2) > $(4)/in/netlist.v
	@cp -r $(3) $(4)/in/stages
	@sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e 's|@CELL_LIBERTY@|$(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib|' \
	    -e 's|@MACRO_LIBERTY@|$(MACRO_LIBERTY)/$(MACRO_MASTER)_slow_1p08V_125C.lib|' \
	    tools/eqcheck_job.yaml > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	 [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef
