# ==========================================================================
# Makefile
# Implementation flow of the partition and the top
# ==========================================================================

LEVEL     ?= rc_lane
LEVEL_MK  ?= flow/$(LEVEL).mk
BUILD     := build/$(LEVEL)

# Hooks that a level may set: its own floorplan sizing and placement
# scripts, the further files that its scripts source, and the names of its
# own settings, which enter the floorplan and placement stamps.
MACRO_LEFS          :=
MACRO_LIBS          :=
MACROS_TCL          :=
FLOORPLAN_SIZE_TCL  :=
FLOORPLAN_EXTRA     :=
PLACE_TCL           := flow/place.tcl
PLACE_EXTRA         :=
LEVEL_SETTINGS      :=
EARLY_INPUT          = $(BUILD)/3_place.def

include flow/common.mk
include $(LEVEL_MK)
include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: help synth floorplan place eqcheck check-floorplan check-floorplan-bad early image ci-flow clean FORCE

export BUILD DESIGN RTL_FILES RTL_BLACKBOXES SDC_FUNC SDC_SHIFT
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS SET_RC_TCL MAKE_TRACKS_TCL
export DONT_USE_CELLS TIE_HIGH TIE_LOW SYNTH_THREADS SYNTH_MARGIN SIGNOFF_SDC_DIR
export SITE TAP_CELL TAP_DISTANCE PINS_TCL PDN_TCL MACROS_TCL MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER
export SCAN_CLOCKS SCAN_SKIP SCAN_BUFFER MAX_FANOUT PNR_THREADS PLACE_SEED PLACE_DENSITY PORT_BUFFER REPAIR_SETUP

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# $(1) files, $(2) names of settings. The stamp is rewritten only when the
# hash changes, so a newer date alone reruns nothing.
define signature
	@mkdir -p $(@D)
	@( $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$(subst ','"'"',$($(name)))';) sha256sum $(1) ) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Runs a stage script with its log, and shows the end of the log on failure
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(LEVEL)"
	@STAGE=$(1) $(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
SYNTH_SETTINGS = DESIGN RTL_BLACKBOXES SLOW_LIBS MACRO_LIBS DONT_USE_CELLS SYNTH_MARGIN TIE_HIGH TIE_LOW TOOL_VERSIONS

synth: $(BUILD)/1_synth.v

$(BUILD)/stamps/synth.sum: FORCE
	$(call signature,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sum
	@rm -rf $(BUILD)/1_synth_stages
	$(call run_stage,1_synth,SYNTH_DIR=$(BUILD) $(SYNTHESIS))
	@$(SYNTH_SUMMARY) $(BUILD)/logs/1_synth.log || true

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
FLOORPLAN_INPUTS   = $(BUILD)/1_synth.v $(SDC_FUNC) flow/floorplan.py flow/floorplan.tcl flow/pins.tcl \
                     $(PINS_TCL) $(PDN_TCL) $(MACROS_TCL) $(FLOORPLAN_SIZE_TCL) $(FLOORPLAN_EXTRA) \
                     flow/scan_swap.tcl flow/supply_check.tcl tools/tools.mk tools/hooks/stage.tcl
FLOORPLAN_SETTINGS = ASPECT UTILIZATION CORE_MARGIN_X CORE_MARGIN_Y TAP_CELL TAP_DISTANCE MIN_LAYER \
                     MAX_LAYER MIN_CLOCK_LAYER SCAN_SKIP SLOW_LIBS MACRO_LEFS TOOL_VERSIONS $(LEVEL_SETTINGS)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/stamps/floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call signature,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum
ifneq ($(FLOORPLAN_SIZE_TCL),)
	$(call run_stage,2_floorplan_size,$(call router,2_floorplan_size,,$(FLOORPLAN_SIZE_TCL)))
else
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --aspect $(ASPECT) --utilization $(UTILIZATION) \
	  --margin-x $(CORE_MARGIN_X) --margin-y $(CORE_MARGIN_Y) \
	  --tap-cell $(TAP_CELL) --tap-distance $(TAP_DISTANCE) \
	  --scan-skip $(foreach pattern,$(SCAN_SKIP),'$(pattern)') --tcl $(BUILD)/2_floorplan_size.tcl
endif
	$(call run_stage,2_floorplan,$(call router,2_floorplan,$(FLOORPLAN_CHECKS),flow/floorplan.tcl))

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_INPUTS   = $(BUILD)/2_floorplan.odb $(SDC_FUNC) $(PLACE_TCL) $(PLACE_EXTRA) flow/scan_stitch.tcl \
                 flow/timing_check.tcl flow/supply_check.tcl flow/report.tcl tools/tools.mk tools/hooks/stage.tcl
PLACE_SETTINGS = PLACE_DENSITY PLACE_SEED REPAIR_SETUP PORT_BUFFER SCAN_BUFFER MAX_FANOUT SCAN_CLOCKS \
                 DONT_USE_CELLS SLOW_LIBS MACRO_LIBS TOOL_VERSIONS $(LEVEL_SETTINGS)

place: $(BUILD)/3_place.odb

$(BUILD)/stamps/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call signature,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,3_place,$(call router,3_place,$(PLACE_CHECKS),$(PLACE_TCL)))
	@cat $(BUILD)/reports/3_place_summary.rpt

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
eqcheck: $(BUILD)/3_place.v
	$(EQCHECK_RECIPE)

check-floorplan: $(BUILD)/3_place.def
	$(PYTHON) flow/check_floorplan.py --level $(DESIGN) --def $< \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --settings $(LEVEL_MK)

# The check must fail on a partition that breaks the targets: a square die,
# a lane pin on the west edge, supply on M7, an unscanned flop and a broken
# chain.
check-floorplan-bad:
	@report=$$($(PYTHON) flow/check_floorplan.py --level rc_lane --def tests/cases/rc_lane_bad_floorplan.def \
	  --lef $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  --settings flow/rc_lane.mk); status=$$?; echo "$$report"; \
	  test $$status -eq 1 && echo "$$report" | grep -q "^check_floorplan: [0-9]* checks failed"

early: $(EARLY_INPUT)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<

image: $(BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=runs/$(LEVEL)_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

ci-flow:
	$(MAKE) LEVEL=rc_lane place
	$(MAKE) LEVEL=rc_lane check-floorplan
	$(MAKE) check-floorplan-bad

clean:
	rm -rf $(BUILD)

help:
	@echo "make LEVEL=rc_lane synth            netlist, build/LEVEL/1_synth.v"
	@echo "make LEVEL=rc_lane floorplan        die, pins, taps, grid and scan swap, 2_floorplan.odb"
	@echo "make LEVEL=rc_lane place            placement, scan chains and repair, 3_place.odb"
	@echo "make LEVEL=rc_lane eqcheck          placed netlist against the RTL"
	@echo "make LEVEL=rc_lane check-floorplan  placed design against the floorplan targets"
	@echo "make LEVEL=rc_lane early            early sign-off of constraints and taps"
	@echo "make LEVEL=rc_lane image            picture of the placed design in runs/"
	@echo "make check-floorplan-bad            the floorplan check on a bad design, which must fail"
	@echo "make ci-flow                        the partition through placement, checked"
	@echo "A stage runs again when the content of its inputs or settings changes."

FORCE:
