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

# The kit's technology LEF has no antenna rule (ANT-9700), so antennas is
# not named.
CTS_CHECKS       := placement power_grid clocked timed limits
GRT_CHECKS       := placement power_grid clocked timed limits
ROUTE_CHECKS     := placement power_grid routed route_violations clocked timed limits
FINISH_CHECKS    := placement power_grid routed route_violations clocked timed limits

# From the clock tree on, both corners' libraries are read into one session
# and each scene names its own, so the cells that the second library
# repeats (STA-9719) are expected. A command that names no scene of a mode
# (STA-1556) takes the worst over all scenes, or the reports name one.
LATE_ALLOW       := STA-9719 STA-1556

# At the top one clock drives both clock pins of a partition in shift mode;
# its model holds no path between them (STA-3792) nor the gates its tied
# scan enable pins join (STA-3793). The partition times those itself.
LATE_ALLOW       += STA-3792 STA-3793

# The clock tree stage reads the constraints again on the tree. A port timed
# against both clocks (scan_en) then has its second delay replaced by the
# first line that names it (STA-9738) and added again by the next.
CTS_ALLOW        := $(LATE_ALLOW) STA-9738

# The router finds density limits in the technology LEF that have no window
# step (DRT-9890), and leaves density alone. The kit sets no density rule
# that sign-off holds a block to. It also says, wherever it would count
# antennas, that the LEF has no antenna rule (ANT-9700).
ROUTE_ALLOW      := $(LATE_ALLOW) DRT-9890 ANT-9700

# A timing view leaves out the exceptions that end on inner registers
# (LPN-0006). Those of the partition bound its crossings, which reach no
# port.
VIEWS_ALLOW      := LPN-0006

# The drop estimate finds no resistance in the LEF for M8, M9 and their vias
# (LPN-0085), which the partition does not use.
IR_ALLOW         := LPN-0085

# Options and steps of laypnr's own, which the stage scripts take from here:
# the tree builder's bound on skew, estimates that follow the extraction
# rules, the repair's settings, repair rounds on the routed design, the
# supply fed at the partition's pins and the reach of hold repair.
CTS_OPTIONS        := -max_skew $(CTS_MAX_SKEW)
ESTIMATES_TCL      := tools/hooks/estimates.tcl
ROUTED_REPAIR_TCL  := tools/hooks/routed_repair.tcl
REPAIR_SETTINGS_TCL := tools/hooks/repair_settings.tcl
IR_OPTIONS         := -fed_at_ports

# Hold repair pads only the ends that miss the hold margin. Left to itself
# it also keeps slack in hand at ends that meet the margin, up to 43 ps, and
# at the top that took 1,600 of 1,700 hold buffers at global route.
HOLD_OPTIONS       := -hold_missed_only

export CTS_OPTIONS ESTIMATES_TCL ROUTED_REPAIR_TCL REPAIR_SETTINGS_TCL IR_OPTIONS HOLD_OPTIONS

# $(1) stage, $(2) checks, $(3) stage script, $(4) messages let pass
router           = STAGE_CHECKS='$(2)' STAGE_ALLOW='$(4)' STAGE_SCRIPT=$(3) \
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

define EQUIVALENCE_RECIPE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  $(foreach module,$(RTL_BLACKBOXES),--blackbox $(module)) \
	  $(foreach port,$(EQ_SCAN_PORTS),--remove-port $(port)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_REFERENCE_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1
	$(PYTHON) tools/hooks/eqcheck_netlist.py --top $(DESIGN) $(foreach port,$(EQ_SCAN_PORTS),--remove-port $(port)) \
	  --drop-cells '$(TAP_CELL)' $< $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/1_synth_stages $(EQ_DIR)/in/stages
	$(PYTHON) tools/hooks/eqcheck_job.py --top $(DESIGN) --clocks '$(CLOCK_PORTS)' \
	  --constants 'scan_en=0' --libs '$(SLOW_LIBS) $(MACRO_LIBS)' --wall $(EQ_WALL_SECONDS) $(if $(EQ_RESETS),--resets '$(EQ_RESETS)') \
	  --threads $(PNR_THREADS) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 $(EQ_DIR)/eqcheck.log; exit $$status
endef

# --------------------------------------------------------------------------
# Simulation (poppy)
# --------------------------------------------------------------------------
SIMULATOR        = poppy sim

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------
include tools/scan_checks.mk
include tools/flat_checks.mk
include tools/gray_checks.mk
include tools/reset_report.mk
include tools/bench_runs.mk
include tools/windows_test.mk
