# ==========================================================================
# Makefile
# Implementation flow of the partition and the top
# ==========================================================================

include flow/grade.mk

LEVEL      ?= rc_lane
LEVEL_MK   ?= flow/$(LEVEL).mk
BUILD_ROOT ?= $(GRADE_ROOT)
BUILD      := $(BUILD_ROOT)/$(LEVEL)
CONFIG     := signoff/$(LEVEL)$(GRADE_SUFFIX).toml

# Hooks that a level may set: its own stage scripts, the further files that
# its scripts source, and the names of its own settings, which enter the
# stamps of every stage.
MACRO_LEFS          :=
MACRO_LIBS          :=
MACRO_GDS           :=
MACROS_TCL          :=
FLOORPLAN_SIZE_TCL  :=
FLOORPLAN_EXTRA     :=
PLACE_TCL           := flow/place.tcl
PLACE_EXTRA         :=
CTS_TCL             := flow/cts.tcl
GLOBAL_ROUTE_TCL    := flow/global_route.tcl
ROUTE_TCL           := flow/route.tcl
FINISH_TCL          := flow/finish.tcl
VIEWS_TCL           := flow/views.tcl
LATE_EXTRA          :=
LEVEL_SETTINGS      :=
EARLY_INPUT          = $(BUILD)/3_place.def

.DEFAULT_GOAL       := all

include flow/common.mk
include $(LEVEL_MK)
include tools/tools.mk
include flow/cell_account.mk
include flow/handoff.mk
include flow/shift_proof.mk
include tools/eco.mk
include tools/flag_clear.mk
include flow/eco.mk
include flow/release_defs.mk
include flow/eco_map_bad.mk
include flow/lane_unit.mk
include flow/top_unit.mk
include flow/vector_check.mk

# A level whose macros have fast and typical views names them; else the
# slow ones serve.
MACRO_FAST_LIBS     ?= $(MACRO_LIBS)
MACRO_TYPICAL_LIBS  ?= $(MACRO_LIBS)

# The RTL that the netlists are proved equal to. Where it is not the RTL
# that synthesis read, the registers are related from a reset of every
# reset port.
# A level that sets EQ_OWN_RTL is proved against the RTL it was built from.
EQ_REFERENCE_FILES   = $(patsubst $(RTL_DIR)/%,$(if $(EQ_OWN_RTL),$(RTL_DIR),$(REFERENCE_DIR))/%,$(RTL_FILES))
EQ_RESETS            = $(if $(REFERENCE_PATCHES),$(if $(EQ_OWN_RTL),,$(foreach port,$(RESET_PORTS),$(port)=0)))

.DELETE_ON_ERROR:
.PHONY: ci all signoff grade-signoff grade-levels grade-own-checks cell-account-levels spare-reach model-test eco eco-sources eco-designs eco-equivalence eco-equivalence-levels eco-model-test eco-test eco-test-bad level-signoff scan-flush-levels own-checks-bad help synth floorplan place cts grt route finish gds views equivalence check-floorplan \
        check-floorplan-bad early image image-route ir-estimate ci-flow clean FORCE

export BUILD DESIGN RTL_FILES RTL_BLACKBOXES SDC_FUNC SDC_SHIFT
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS MACRO_FAST_LIBS MACRO_TYPICAL_LIBS
export SET_RC_TCL MAKE_TRACKS_TCL RCX_RULES
export DONT_USE_CELLS SYNTH_DONT_USE TIE_HIGH TIE_LOW SYNTH_THREADS SYNTH_MARGIN SIGNOFF_SDC_DIR
export CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS
export SITE TAP_CELL TAP_DISTANCE PINS_TCL PDN_TCL MACROS_TCL MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER
export SCAN_CLOCKS SCAN_SKIP SCAN_BUFFER MAX_FANOUT TEST_MODE_SLEW_MARGIN PNR_THREADS PLACE_SEED PLACE_DENSITY PORT_BUFFER REPAIR_SETUP
export CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT
export ROUTE_SEED FILL_CELLS IR_ACTIVITY TYPICAL_VOLTAGE SPARE_CELLS SPARE_GRID SPARE_UNITS SPARE_CLOCK_SINKS

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# $(1) files, $(2) names of settings. The stamp is rewritten only when the
# hash changes, so a newer date alone reruns nothing. Every stage hashes the
# Liberty and LEF views that it reads, the partition's among them, so that a
# new view reruns the stages that read it.
# Each make writes its own copy of the new signature, so that two makes
# that read one stamp at once cannot garble it and take it as changed.
define signature
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  ( $(foreach name,$(2),printf '%s=%s\n' '$(name)' '$(subst ','"'"',$($(name)))';) sha256sum $(1) ) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "$(@F): inputs changed"; fi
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
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS)
SYNTH_SETTINGS = CLOCK_PERIOD DESIGN RTL_BLACKBOXES SLOW_LIBS MACRO_LIBS DONT_USE_CELLS SYNTH_DONT_USE SYNTH_MARGIN TIE_HIGH TIE_LOW \
                 TOOL_VERSIONS $(if $(CLOCK_GATE_CELL),CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS)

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
                     flow/scan_swap.tcl flow/supply_check.tcl tools/tools.mk tools/hooks/stage.tcl \
                     $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)
FLOORPLAN_SETTINGS = CLOCK_PERIOD ASPECT UTILIZATION DIE_SIZE CORE_MARGIN_X CORE_MARGIN_Y TAP_CELL TAP_DISTANCE MIN_LAYER \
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
	  --scan-skip $(foreach pattern,$(SCAN_SKIP),'$(pattern)') $(if $(DIE_SIZE),--die $(DIE_SIZE)) \
	  --tcl $(BUILD)/2_floorplan_size.tcl
endif
	$(call run_stage,2_floorplan,$(call router,2_floorplan,$(FLOORPLAN_CHECKS),flow/floorplan.tcl))

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_INPUTS   = $(BUILD)/2_floorplan.odb $(SDC_FUNC) $(PLACE_TCL) $(PLACE_EXTRA) flow/scan_stitch.tcl \
                 flow/timing_check.tcl flow/supply_check.tcl flow/report.tcl tools/tools.mk tools/hooks/stage.tcl \
                 tools/hooks/repair_settings.tcl tools/hooks/estimates.tcl flow/test_mode_tree.tcl flow/spares.tcl \
                 $(SLOW_LIBS) $(MACRO_LIBS)
PLACE_SETTINGS = CLOCK_PERIOD PLACE_DENSITY PLACE_SEED REPAIR_SETUP PORT_BUFFER SCAN_BUFFER MAX_FANOUT TEST_MODE_SLEW_MARGIN SCAN_CLOCKS \
                 DONT_USE_CELLS SLOW_LIBS MACRO_LIBS SPARE_CELLS SPARE_GRID SPARE_UNITS SPARE_CLOCK_SINKS TOOL_VERSIONS \
                 $(LEVEL_SETTINGS)

place: $(BUILD)/3_place.odb

$(BUILD)/stamps/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call signature,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,3_place,$(call router,3_place,$(PLACE_CHECKS),$(PLACE_TCL)))
	@cat $(BUILD)/reports/3_place_summary.rpt

$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Every stage after placement times both modes at the slow and fast corner.
LATE_SCRIPTS   = flow/scenes.tcl flow/timing_check.tcl flow/supply_check.tcl flow/clock_report.tcl \
                 flow/report.tcl tools/tools.mk tools/hooks/stage.tcl tools/hooks/estimates.tcl \
                 tools/hooks/routed_repair.tcl $(LATE_EXTRA) $(LATE_VIEWS)
LATE_VIEWS     = $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(MACRO_FAST_LIBS)
LATE_SETTINGS  = CLOCK_PERIOD SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_FAST_LIBS DONT_USE_CELLS MAX_FANOUT SETUP_MARGIN \
                 HOLD_MARGIN PORT_MEAN TOOL_VERSIONS $(LEVEL_SETTINGS)
CTS_INPUTS     = $(BUILD)/3_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(CTS_TCL) $(LATE_SCRIPTS)
CTS_SETTINGS   = CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW $(LATE_SETTINGS)

cts: $(BUILD)/4_cts.odb

$(BUILD)/stamps/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call signature,$(CTS_INPUTS),$(CTS_SETTINGS))

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.sum
	$(call run_stage,4_cts,$(call router,4_cts,$(CTS_CHECKS),$(CTS_TCL),$(CTS_ALLOW)))
	@cat $(BUILD)/reports/4_cts_summary.rpt

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Changes are judged at global route; detailed routing starts from its
# database, so each restarts alone.
GRT_INPUTS     = $(BUILD)/4_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(GLOBAL_ROUTE_TCL) $(LATE_SCRIPTS)
GRT_SETTINGS   = MIN_LAYER MAX_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENT RCX_RULES $(LATE_SETTINGS)
ROUTE_INPUTS   = $(BUILD)/5_1_grt.odb $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_TCL) $(LATE_SCRIPTS)
ROUTE_SETTINGS = ROUTE_SEED RCX_RULES $(LATE_SETTINGS)

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb

$(BUILD)/stamps/grt.sum: $(BUILD)/4_cts.odb FORCE
	$(call signature,$(GRT_INPUTS),$(GRT_SETTINGS))

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt.sum
	$(call run_stage,5_1_grt,$(call router,5_1_grt,$(GRT_CHECKS),$(GLOBAL_ROUTE_TCL),$(LATE_ALLOW)))
	@cat $(BUILD)/reports/5_1_grt_summary.rpt

$(BUILD)/stamps/route.sum: $(BUILD)/5_1_grt.odb FORCE
	$(call signature,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(BUILD)/5_route.odb: $(BUILD)/stamps/route.sum
	$(call run_stage,5_route,$(call router,5_route,$(ROUTE_CHECKS),$(ROUTE_TCL),$(ROUTE_ALLOW)))
	@cat $(BUILD)/reports/5_route_summary.rpt

# --------------------------------------------------------------------------
# Finish and GDS
# --------------------------------------------------------------------------
# Fill cells, the final database, DEF and netlist. The GDS merges the DEF
# with the kit's cell layouts in KLayout, by the stock flow's own script.
FINISH_INPUTS   = $(BUILD)/5_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(FINISH_TCL) $(LATE_SCRIPTS)
FINISH_SETTINGS = FILL_CELLS $(LATE_SETTINGS)
GDS_INPUTS      = $(BUILD)/6_final.def $(KLAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_SETTINGS    = GDS_ALLOW_EMPTY FLOW_HOME

finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# An ECO build makes its final database by the ECO stage (flow/eco.mk).
ifeq ($(ECO),)
$(BUILD)/stamps/finish.sum: $(BUILD)/5_route.odb FORCE
	$(call signature,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(BUILD)/6_final.odb: $(BUILD)/stamps/finish.sum
	$(call run_stage,6_final,$(call router,6_final,$(FINISH_CHECKS),$(FINISH_TCL),$(ROUTE_ALLOW)))
	@cat $(BUILD)/reports/6_final_summary.rpt
endif

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(BUILD)/stamps/gds.sum: $(BUILD)/6_final.def FORCE
	$(call signature,$(GDS_INPUTS),$(GDS_SETTINGS))

$(BUILD)/6_final.gds: $(BUILD)/stamps/gds.sum
	@echo "6_gds: $(LEVEL)"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(realpath $(BUILD))
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(realpath $(BUILD))/6_final.def -rd in_files="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd seal_file="" -rd out_file=$(realpath $(BUILD))/6_final.gds \
	  -rd tech_file=$(realpath $(BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
	@grep -q "ERROR" $(BUILD)/logs/6_gds.log && { grep ERROR $(BUILD)/logs/6_gds.log | head; rm -f $@; exit 1; } || true
	@test -s $@

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
# The abstract LEF and a Liberty view for each corner, each written in a
# session with only that corner loaded.
VIEW_CORNERS   := slow typical fast
VIEW_LIBS       = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN)_$(corner).lib)
VIEWS_INPUTS    = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) $(VIEWS_TCL) tools/tools.mk \
                  tools/hooks/stage.tcl $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(MACRO_LIBS) \
                  $(MACRO_TYPICAL_LIBS) $(MACRO_FAST_LIBS)
VIEWS_SETTINGS  = CLOCK_PERIOD SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS MACRO_TYPICAL_LIBS MACRO_FAST_LIBS RCX_RULES TOOL_VERSIONS

views: $(BUILD)/$(DESIGN).lef $(VIEW_LIBS)

$(BUILD)/stamps/views.sum: $(BUILD)/6_final.odb FORCE
	$(call signature,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/stamps/views.sum
	@mkdir -p $(BUILD)/views
	$(call run_stage,7_views_$*,VIEW_CORNER=$* $(call router,7_views_$*,,$(VIEWS_TCL),$(VIEWS_ALLOW)))

$(BUILD)/$(DESIGN).lef: $(BUILD)/stamps/views.sum
	$(call run_stage,7_views_lef,VIEW_CORNER=lef $(call router,7_views_lef,,$(VIEWS_TCL),$(VIEWS_ALLOW)))

all: $(BUILD)/6_final.gds views

# --------------------------------------------------------------------------
# Supply drop estimate
# --------------------------------------------------------------------------
# Sign-off measures the drop at the testbench's activity. This estimate
# stands in while that cannot run, and is not a stage of the flow.
ir-estimate: $(BUILD)/6_final.odb $(BUILD)/6_final.spef
	$(call run_stage,7_ir_estimate,$(call router,7_ir_estimate,,flow/ir_estimate.tcl,$(IR_ALLOW)))
	@grep -A9 "IR report" $(BUILD)/logs/7_ir_estimate.log | grep "Net\|Total power\|Worstcase IR\|Percentage"

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
equivalence: $(BUILD)/3_place.v $(EQ_REFERENCE_FILES)
	$(EQUIVALENCE_RECIPE)

# The final netlists of a build by the whole flow against its reference RTL.
# The checker runs in its own folder, so the partition's view is named by
# its full path.
final-equivalence: private MACRO_LIBS := $(abspath $(MACRO_LIBS))
final-equivalence: $(BUILD)/6_final.v $(EQ_REFERENCE_FILES)
	$(EQUIVALENCE_RECIPE)

final-equivalence-levels:
	$(MAKE) --no-print-directory LEVEL=rc_lane final-equivalence
	$(MAKE) --no-print-directory LEVEL=alunite_rc final-equivalence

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

# Reach of the spare groups on the final layouts of both levels of a build
# with spares
spare-reach:
	$(PYTHON) flow/spare_reach.py --def $(BUILD_ROOT)/rc_lane/6_final.def --level rc_lane
	$(PYTHON) flow/spare_reach.py --def $(BUILD_ROOT)/alunite_rc/6_final.def --level alunite_rc

early: $(EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $<

# The sign-off run of one level, on its GDS and views. SIGNOFF_RECORD =
# --record renews runs/signoff.csv after a change that moves the figures.
level-signoff: all
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_ROOT)/signoff/$(LEVEL)

# --------------------------------------------------------------------------
# Whole sign-off
# --------------------------------------------------------------------------
# At each grade, both levels from their sources to GDS and views, the
# partition's sign-off run and then the top's, and then the project's own
# checks. Every step runs even after a miss, and the target fails at the end
# if any step missed.
# The 20-reset report runs the bench on the RTL, which both grades share, so
# it runs with the 1.0 GHz grade alone.
OWN_CHECKS    ?= scan-flush-levels reset-x flat-timing clock-report lane-pin-timing sdc-figures gray-report \
                 $(if $(GRADE_SUFFIX)$(WINDOWS),,reset-report crossing-runs) check-final shift-proof own-checks-bad \
                 $(if $(SOURCE_PATCHES),eco-model-test,model-test) flag-clear-test flag-clear-test-bad \
                 $(if $(ECO),eco-equivalence-levels eco-test eco-test-bad) \
                 $(if $(WINDOWS),windows-test windows-test-bad reset-report crossing-runs cell-account-levels \
                 lane-unit-revisions) \
                 $(if $(LOW_POWER),final-equivalence-levels reset-report crossing-runs cell-account-levels \
                 lane-unit-revisions top-unit-revisions eco-tests-rerun)

scan-flush-levels:
	$(MAKE) --no-print-directory LEVEL=rc_lane scan-flush
	$(MAKE) --no-print-directory LEVEL=alunite_rc scan-flush

cell-account-levels:
	$(MAKE) --no-print-directory LEVEL=rc_lane cell-account
	$(MAKE) --no-print-directory LEVEL=alunite_rc cell-account

# The released model's own tests. Those of a patched copy run there
# (eco-model-test).
MODEL_TEST_LOG  = $(BUILD_ROOT)/checks/model_test.log

model-test:
	@mkdir -p $(dir $(MODEL_TEST_LOG))
	@$(PYTHON) tests/model/run_tests.py > $(MODEL_TEST_LOG) 2>&1; status=$$?; tail -1 $(MODEL_TEST_LOG); exit $$status

# Each own check on its bad input, which it must reject
own-checks-bad:
	$(MAKE) --no-print-directory scan-flush-bad
	$(MAKE) --no-print-directory reset-x-bad
	$(MAKE) --no-print-directory gray-report-bad
	$(MAKE) --no-print-directory check-final-bad
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory flat-timing-bad
	$(MAKE) --no-print-directory clock-report-bad
	$(MAKE) --no-print-directory lane-pin-timing-bad
	$(MAKE) --no-print-directory sdc-figures-bad
	$(MAKE) --no-print-directory reset-report-bad
	$(MAKE) --no-print-directory shift-proof-bad
	$(MAKE) --no-print-directory crossing-runs-bad
	$(MAKE) --no-print-directory release-defs-check-bad
	$(MAKE) --no-print-directory eco-map-bad
	$(MAKE) --no-print-directory vector-check-bad

# One build: the 1.0 or 1.1 GHz grade, the revision 0x02 base or an ECO
BUILD_NAME     = $(if $(BUILD_TITLE),$(BUILD_TITLE),$(GRADE) MHz)

# A build's two sign-off runs, the partition's first, and its own checks,
# each also as a step of its own
grade-levels:
	@missed=""; \
	for level in rc_lane alunite_rc; do \
	  $(MAKE) --no-print-directory LEVEL=$$level level-signoff || missed="$$missed $$level"; \
	done; \
	if [ -n "$$missed" ]; then echo "signoff: missed at $(BUILD_NAME):$$missed"; exit 1; fi; \
	echo "signoff: at $(BUILD_NAME) every sign-off run ended in PASS, or OPEN on signoff/pending"

grade-own-checks:
	@missed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "signoff: missed at $(BUILD_NAME):$$missed"; exit 1; fi; \
	echo "signoff: at $(BUILD_NAME) every own check passed"

grade-signoff:
	@missed=""; \
	$(MAKE) --no-print-directory grade-levels || missed="$$missed sign-off"; \
	$(MAKE) --no-print-directory grade-own-checks || missed="$$missed own checks"; \
	if [ -n "$$missed" ]; then echo "signoff: missed at $(BUILD_NAME):$$missed"; exit 1; fi; \
	echo "signoff: at $(BUILD_NAME) every sign-off run ended in PASS, or OPEN on signoff/pending, and every own check passed"

# make signoff signs off all seven builds in turn: the 1.0 GHz grade, ECO 1
# on its layouts, the 1.1 GHz grade, the revision 0x02 base, ECO 2 on it,
# the derivative and the low-power build. SIGNOFF_BUILDS may name fewer.
# The six earlier builds' final DEFs are then held to those of the layout
# pass that carried the flag clear into every build (flow/release_defs.mk).
# An earlier build that the loop does not sign off is rebuilt after it, so
# that no two makes work in one folder (ECO 1 reads the 1.0 GHz layouts).
# A build's own checks run beside the next build's layouts and sign-off
# runs, each build's in a log of its own that is printed once they end. They
# take at most four threads, so SIGNOFF_JOBS = 11 keeps the 15 cores within
# bounds. A step that fails leaves the others running, and the target fails
# at the end.
SIGNOFF_BUILDS ?= $(RELEASE_DEFS_BUILDS) LOW_POWER=1
SIGNOFF_DEFS_BUILDS = $(filter-out $(SIGNOFF_BUILDS),$(RELEASE_DEFS_BUILDS))
SIGNOFF_DEFS_LOG = $(BUILD_ROOT)/checks/release_defs.log
SIGNOFF_OWN_LOGS = $(BUILD_ROOT)/checks/own_checks
SIGNOFF_LEVELS_STEP ?= grade-levels
SIGNOFF_OWN_STEP    ?= grade-own-checks

signoff:
	@mkdir -p $(dir $(SIGNOFF_DEFS_LOG)) $(SIGNOFF_OWN_LOGS)
	@missed=""; own=""; own_build=""; own_log=""; \
	for build in $(SIGNOFF_BUILDS); do \
	  $(MAKE) --no-print-directory $$build $(SIGNOFF_LEVELS_STEP) || missed="$$missed $$build"; \
	  if [ -n "$$own" ]; then \
	    wait $$own || missed="$$missed $$own_build:own-checks"; cat $$own_log; \
	  fi; \
	  own_build=$$build; own_log=$(SIGNOFF_OWN_LOGS)/$$(echo $$build | tr = _).log; \
	  $(MAKE) --no-print-directory $$build $(SIGNOFF_OWN_STEP) > $$own_log 2>&1 & own=$$!; \
	done; \
	if [ -n "$$own" ]; then \
	  wait $$own || missed="$$missed $$own_build:own-checks"; cat $$own_log; \
	fi; \
	$(MAKE) --no-print-directory -j1 release-defs RELEASE_DEFS_BUILDS="$(SIGNOFF_DEFS_BUILDS)" \
	  > $(SIGNOFF_DEFS_LOG) 2>&1 || missed="$$missed release-defs"; \
	tail -3 $(SIGNOFF_DEFS_LOG); \
	if [ -n "$$missed" ]; then echo "signoff: missed at$$missed"; exit 1; fi; \
	echo "signoff: every build ran through and the earlier final DEFs equal $(RELEASE_DEFS_SUMS); each level's last line gives its verdict"

image: $(BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=runs/$(LEVEL)$(GRADE_SUFFIX)_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1

image-route: $(BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=runs/$(LEVEL)$(GRADE_SUFFIX)_route.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(BUILD)/logs/image_route.log 2>&1

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci-flow:
	$(MAKE) LEVEL=rc_lane place
	$(MAKE) LEVEL=rc_lane check-floorplan
	$(MAKE) check-floorplan-bad

# The bench on the RTL with coverage and mutants at both levels, the
# partition through placement with its checks and equivalence, the early
# sign-off of both levels on their placed designs, and the own checks on
# their bad inputs. The steps run side by side, each with its log in
# build/ci/, and ci fails when any step fails, after the others have ended.
CI_DIR           := $(BUILD_ROOT)/ci
CI_LANE_BUILD    := $(BUILD_ROOT)/rc_lane
CI_TOP_CHECKS    := lock,design,bench,coverage,mutants
CI_LANE_CHECKS   := coverage,mutants
CI_BAD_CHECKS    ?= reset-x-bad scan-flush-bad gray-report-bad check-final-bad sdc-figures-bad reset-report-bad \
                    cell-account-bad handoff-bad crossing-runs-bad eco-map-bad vector-check-bad

# Shares of a runner with 15 cores. The top's mutants take longest and get
# the most, and each early sign-off run takes about three cores of its own.
CI_TOP_JOBS      ?= 8
CI_LANE_JOBS     ?= 3
CI_FLOW_THREADS  ?= 2

CI_STEPS         := ci-sources ci-top-bench ci-lane-bench ci-lane-place ci-lane-equivalence ci-lane-early \
                    ci-lane-layout ci-top-early ci-bad ci-grade-bench ci-grade-lane-early ci-grade-top-early \
                    ci-eco-bench ci-rev2-bench ci-rev2-lane-place ci-eco2-bench ci-w6-bench ci-w6-lane-place \
                    ci-lane-unit ci-model-test ci-lp-bench ci-lp-lane-place ci-lp-lane-equivalence

# Each step runs its make serially, so that its thread count holds.
CI_MAKE           = $(MAKE) -j1 --no-print-directory PNR_THREADS=$(CI_FLOW_THREADS) \
                      SYNTH_THREADS=$(CI_FLOW_THREADS)

.PHONY: $(CI_STEPS)

# Steps. Every build reads a patched copy of the sources, and the copies of
# both grades are made once, ahead of the steps that read them.
ci-sources:          CI_COMMAND = $(CI_MAKE) eco-designs && $(CI_MAKE) GRADE=1100 eco-designs
ci-top-bench:        CI_COMMAND = $(SIGNOFF) run signoff/alunite_rc.toml --only $(CI_TOP_CHECKS) \
                                    -j $(CI_TOP_JOBS) --out $(CI_DIR)/bench
ci-lane-bench:       CI_COMMAND = $(SIGNOFF) run signoff/rc_lane.toml --only $(CI_LANE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/lane
ci-lane-place:       CI_COMMAND = $(CI_MAKE) ci-flow
ci-lane-layout:      CI_COMMAND = $(CI_MAKE) LEVEL=rc_lane all
ci-top-early:        CI_COMMAND = $(CI_MAKE) LEVEL=alunite_rc early
ci-bad:              CI_COMMAND = $(CI_MAKE) -k $(CI_BAD_CHECKS)

# The 1.1 GHz grade has its own limits and layout but the same RTL and
# bench, so its bench run repeats the 1.0 GHz one without coverage and
# mutants. Its partition is placed and laid out in its own folder, and both
# levels get the early sign-off.
CI_GRADE_CHECKS  := lock,design,bench
ci-grade-bench:      CI_COMMAND = $(SIGNOFF) run signoff/alunite_rc_1100.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/grade_bench
ci-grade-lane-early: CI_COMMAND = $(CI_MAKE) GRADE=1100 LEVEL=rc_lane place early
ci-grade-top-early:  CI_COMMAND = $(CI_MAKE) GRADE=1100 LEVEL=rc_lane all && \
                                    $(CI_MAKE) GRADE=1100 LEVEL=alunite_rc early

# ECO 1's bench runs on its patched copy, with its directed test on the
# patched and the released RTL. Its layout starts from the routed release,
# which only make signoff builds.
ci-eco-bench:        CI_COMMAND = $(CI_MAKE) ECO=1 eco-designs eco-test eco-test-bad && \
                                    $(SIGNOFF) run signoff/alunite_rc_eco1.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/eco_bench

# The revision 0x02 base has the bench of ECO 1's copy with its own lock and
# design, and its partition is placed with the spare cells and checked. ECO
# 2's bench runs on its patched copy, with its directed test on revision
# 0x03 and on revision 0x02. Both ECOs' layouts start from routed bases,
# which only make signoff builds.
ci-rev2-bench:       CI_COMMAND = $(CI_MAKE) REV=2 eco-designs && \
                                    $(SIGNOFF) run signoff/alunite_rc_rev2.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/rev2_bench
ci-rev2-lane-place:  CI_COMMAND = $(CI_MAKE) REV=2 LEVEL=rc_lane place check-floorplan early
ci-eco2-bench:       CI_COMMAND = $(CI_MAKE) ECO=2 eco-designs eco-test eco-test-bad && \
                                    $(SIGNOFF) run signoff/alunite_rc_eco2.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/eco2_bench

# The six-window derivative has its own lock, design and bench on its
# patched copy, and its partition is placed with the spare cells and
# checked. Its top is placed on the routed partition, which only make signoff
# builds.
ci-w6-bench:         CI_COMMAND = $(CI_MAKE) WINDOWS=6 eco-designs && \
                                    $(SIGNOFF) run signoff/alunite_rc_w6.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/w6_bench
ci-w6-lane-place:    CI_COMMAND = $(CI_MAKE) WINDOWS=6 LEVEL=rc_lane place check-floorplan early

# The low-power build: its bench on its copy, its partition placed, and the
# placed netlist, with its clock gates, proved equal to revision 0x03's RTL
ci-lp-bench:         CI_COMMAND = $(CI_MAKE) LOW_POWER=1 eco-designs && \
                                    $(SIGNOFF) run signoff/alunite_rc_lp.toml --only $(CI_GRADE_CHECKS) \
                                    -j $(CI_LANE_JOBS) --out $(CI_DIR)/lp_bench
ci-lp-lane-place:    CI_COMMAND = $(CI_MAKE) LOW_POWER=1 LEVEL=rc_lane place check-floorplan early
ci-lp-lane-equivalence: CI_COMMAND = $(CI_MAKE) LOW_POWER=1 LEVEL=rc_lane -o build/lp/rc_lane/3_place.v equivalence

# The lane unit tests on the derivative's copy. Those of the released RTL
# and of revisions 0x02 and 0x03 at four windows take five minutes each and
# run in make signoff (lane-unit-revisions). The step waits for the bench
# step that makes the copy, so that no two steps make it at once.
ci-lane-unit:        CI_COMMAND = $(CI_MAKE) lane-unit-w6

# The released model's own tests
ci-model-test:       CI_COMMAND = $(CI_MAKE) model-test

# Every make that reaches a stage rewrites its stamp, and two at once can
# garble it. The steps beside the layout therefore take the placed
# partition as it is (-o) and leave the stamps to the layout.
ci-lane-equivalence: CI_COMMAND = $(CI_MAKE) LEVEL=rc_lane -o $(CI_LANE_BUILD)/3_place.v equivalence
ci-lane-early:       CI_COMMAND = $(CI_MAKE) LEVEL=rc_lane -o $(CI_LANE_BUILD)/3_place.def early

# Order
ci-top-bench ci-lane-bench ci-lane-place ci-grade-bench ci-grade-lane-early: ci-sources
ci-lane-equivalence ci-lane-early ci-lane-layout: ci-lane-place
ci-top-early ci-bad: ci-lane-layout
ci-grade-top-early: ci-grade-lane-early
ci-rev2-lane-place ci-eco2-bench: ci-rev2-bench
ci-w6-lane-place ci-lane-unit: ci-w6-bench
ci-lp-lane-place: ci-lp-bench
ci-lp-lane-equivalence: ci-lp-lane-place

# The hand-off checks on bad inputs read both grades' partitions, and the
# 1.1 GHz one is laid out by its own step.
ci-bad: ci-grade-top-early

$(CI_STEPS):
	@mkdir -p $(CI_DIR)
	@echo "ci: $@ started"
	@start=$$(date +%s); $(CI_COMMAND) > $(CI_DIR)/$@.log 2>&1; status=$$?; \
	  test $$status -eq 0 && result=passed || { result=failed; touch $(CI_DIR)/$@.failed; }; \
	  echo "ci: $@ $$result in $$(( $$(date +%s) - start )) s"; exit $$status

# The end of each failed step's log comes last, one after another.
ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.log $(CI_DIR)/*.failed
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEPS); status=$$?; \
	  for step in $(CI_STEPS); do \
	    if [ -e $(CI_DIR)/$$step.failed ]; then \
	      echo "ci: end of $(CI_DIR)/$$step.log"; tail -40 $(CI_DIR)/$$step.log; \
	    elif [ ! -e $(CI_DIR)/$$step.log ]; then \
	      echo "ci: $$step not run"; \
	    fi; \
	  done; \
	  test $$status -eq 0 && result=passed || result=failed; \
	  echo "ci: $$result in $$(( $$(date +%s) - start )) s"; exit $$status

clean:
	rm -rf $(BUILD)

help:
	@echo "make LEVEL=rc_lane                  every stage through the GDS and the views"
	@echo "make LEVEL=rc_lane synth            netlist, build/LEVEL/1_synth.v"
	@echo "make LEVEL=rc_lane floorplan        die, pins, taps, grid and scan swap, 2_floorplan.odb"
	@echo "make LEVEL=rc_lane place            placement, scan chains and repair, 3_place.odb"
	@echo "make LEVEL=rc_lane cts              clock tree and repair on it, 4_cts.odb"
	@echo "make LEVEL=rc_lane grt              global route and repair on its wires, 5_1_grt.odb"
	@echo "make LEVEL=rc_lane route            detailed route and repair on extracted wires, 5_route.odb"
	@echo "make LEVEL=rc_lane finish           fill cells, 6_final.odb, .def and .v"
	@echo "make LEVEL=rc_lane gds              6_final.gds, merged with the cell layouts"
	@echo "make LEVEL=rc_lane views            abstract LEF and a Liberty view for each corner"
	@echo "make LEVEL=rc_lane equivalence      placed netlist against the RTL"
	@echo "make LEVEL=rc_lane check-floorplan  placed design against the floorplan targets"
	@echo "make LEVEL=rc_lane early            early sign-off of constraints and taps"
	@echo "make LEVEL=rc_lane level-signoff    the sign-off run of the level"
	@echo "make signoff                        every build's sign-off and own checks, and the earlier DEFs"
	@echo "make release-defs                   the earlier builds' final DEFs, held to runs/2026-12-27-defs.sha256"
	@echo "make GRADE=1100 grade-signoff       one grade: both levels, their sign-off runs and the own checks"
	@echo "make ECO=1 LEVEL=rc_lane eco        ECO 1 on the level's routed 1.0 GHz release, in build/eco1/"
	@echo "make ECO=1 grade-signoff            ECO 1 at both levels, their sign-off runs and the own checks"
	@echo "make ECO=1 eco-test-bad             the ECO's directed test on the RTL it starts from, which must fail"
	@echo "make REV=2 LEVEL=rc_lane            revision 0x02 by the whole flow with spare cells, in build/rev2/"
	@echo "make ECO=2 LEVEL=rc_lane eco        ECO 2, metal-only on the level's routed revision 0x02 base, in build/eco2/"
	@echo "make LEVEL=rc_lane ir-estimate      supply drop at an assumed activity"
	@echo "make LEVEL=rc_lane image            picture of the placed design in runs/"
	@echo "make LEVEL=rc_lane image-route      picture of the routed design in runs/"
	@echo "make check-floorplan-bad            the floorplan check on a bad design, which must fail"
	@echo "make sdc-figures                    the top's SDC figures against the partition's views"
	@echo "make reset-report                   phase run of the bench and runs/reset_report.rst"
	@echo "make crossing-runs                  phase and drift runs in both simulators at four and six windows, low-power"
	@echo "make crossing-runs-bad              the same runs with the bench behind the cell models, which must fail"
	@echo "make WINDOWS=6 LEVEL=rc_lane        the six-window derivative by the whole flow, in build/w6/"
	@echo "make WINDOWS=6 windows-test         the derivative's directed test of windows 4 and 5"
	@echo "make WINDOWS=6 windows-test-bad     the same test on a copy with window 5 held, which must fail"
	@echo "make shift-proof                    the partition's shift-mode false paths, proved on its final netlist"
	@echo "make shift-proof-bad                the shift proof on a broken netlist, which must fail"
	@echo "make LEVEL=rc_lane cell-account     cells that the layout flow adds, by stage, kind and class"
	@echo "make WINDOWS=6 spare-reach          distance from each cell to the nearest spare group, both levels"
	@echo "make eco-map-bad                    the spare mapping's exact check on broken edit lists, which must fail"
	@echo "make lane-unit-revisions            the lane unit tests on revisions 0x01 to 0x03, at six windows and low-power"
	@echo "make top-unit-revisions             the top unit tests on the same copies"
	@echo "make vector-check-bad               the vector check on wrong revisions and window counts, which must fail"
	@echo "make eco-tests-rerun                both ECOs' directed tests on the patched RTL and the RTL each starts from"
	@echo "make flag-clear-test                the flag clear test on the build's RTL (flag-clear-test-bad: before the patch)"
	@echo "make LOW_POWER=1 LEVEL=rc_lane      the low-power build by the whole flow, in build/lp/"
	@echo "make LOW_POWER=1 final-equivalence-levels  its final netlists proved against revision 0x03 (partition)"
	@echo "                                    and against its own RTL (top)"
	@echo "make handoff                        each level's package of each build, read back, in its folder's handoff/"
	@echo "make handoff-bad                    the hand-off checks on bad constraints, which must fail"
	@echo "make ci-flow                        the partition through placement, checked"
	@echo "A stage runs again when the content of its inputs or settings changes."

FORCE:
