# ==========================================================================
# tools.mk
# Command lines of the team's four tools
# ==========================================================================

# --------------------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------------------
# The script reads its settings from the environment, which the Makefile
# exports for each stage.
SYNTHESIS        = gatesyn --run-record $(BUILD)/1_synth.run.json tools/synth.tcl
SYNTH_SUMMARY    = grep -h "FLOW-040"
SIGNOFF_SDC_DIR := /opt/signoff

# Versions enter the stage stamps, so a new tool reruns the stages.
TOOL_VERSIONS   := $(shell gatesyn --version) $(shell laypnr --version)

# --------------------------------------------------------------------------
# Place and route (laypnr)
# --------------------------------------------------------------------------
# --no-guess stops a stage at whatever is dropped or guessed, among them a
# constraint that matches nothing. Under the run record a stage ends with 0
# only where the checks named for it pass, which tools/hooks/stage.tcl names
# before it sources the stage script. The limits of clock pins wait for the
# clock tree, since ideal clocks give them no meaning.
FLOORPLAN_CHECKS := power_grid
PLACE_CHECKS     := placement power_grid clocked timed

# $(1) stage, $(2) checks, $(3) stage script
router           = STAGE_CHECKS='$(2)' STAGE_SCRIPT=$(3) \
                   laypnr --no-guess --run-record $(BUILD)/logs/$(1).run.json \
                     -no_init -no_splash -threads $(PNR_THREADS) -exit tools/hooks/stage.tcl

# --------------------------------------------------------------------------
# Equivalence (gatesyn ref, eqcheck)
# --------------------------------------------------------------------------
# The checker refuses inputs behind a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQ_DIR           = $(realpath $(BUILD))/eqcheck
EQ_SCAN_PORTS   := scan_out
EQ_WALL_SECONDS ?= 3000

define EQCHECK_RECIPE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(RTL_BLACKBOXES),--blackbox $(module)) \
	  $(foreach port,$(EQ_SCAN_PORTS),--remove-port $(port)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) tools/hooks/eqcheck_netlist.py --top $(DESIGN) $(foreach port,$(EQ_SCAN_PORTS),--remove-port $(port)) \
	  --drop-cells '$(TAP_CELL)' $< $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/1_synth_stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/hooks/eqcheck_job.py --top $(DESIGN) --clocks '$(CLOCK_PORTS)' \
	  --constants 'scan_en=0' --libs '$(SLOW_LIBS) $(MACRO_LIBS)' --wall $(EQ_WALL_SECONDS) \
	  --threads $(PNR_THREADS) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 $(EQ_DIR)/eqcheck.log; exit $$status
endef

# --------------------------------------------------------------------------
# Simulation (poppy)
# --------------------------------------------------------------------------
SIMULATOR        = poppy sim
