# ==========================================================================
# eco.mk
# Patched sources of later revisions, and the ECO stages
# ==========================================================================

ifneq ($(SOURCE_PATCHES),)

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/cases/ stay as released. The patches apply to
# a copy, in order, and the patched model writes the workload vectors there.
# The copy keeps its RTL from before the flag clear patch in unfixed_rtl/,
# the bad input of the flag clear test.
ECO_SOURCE_FILES  = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) \
                    $(wildcard tests/cases/workload_*.hex) $(wildcard tests/model/*.py) $(SOURCE_PATCHES) \
                    flow/eco.mk
ECO_READY        := $(ECO_SOURCES)/ready

$(GRADE_ROOT)/stamps/sources.sum: FORCE
	$(call signature,$(ECO_SOURCE_FILES),ECO REV WINDOWS LOW_POWER)

# The copy is made in a staging folder and takes the old one's place by two
# renames once its vectors are written. Rebuilt in place, it held the
# released vectors for a few seconds, and a bench run that started then
# compared the derivative with revision 0x01.
ECO_STAGING      := $(ECO_SOURCES).new

$(ECO_READY): $(GRADE_ROOT)/stamps/sources.sum
	@echo "eco sources: $(ECO_SOURCES)"
	@rm -rf $(ECO_STAGING) && mkdir -p $(ECO_STAGING)/tests
	@cp -r rtl tb model $(ECO_STAGING)/
	@cp -r tests/cases tests/model $(ECO_STAGING)/tests/
	@for patch in $(SOURCE_PATCHES); do \
	  test "$$patch" != "$(firstword $(FLAG_CLEAR_PATCHES))" || cp -r $(ECO_STAGING)/rtl $(ECO_STAGING)/unfixed_rtl; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_STAGING) < $$patch || exit 1; \
	  test "$$patch" != "$(lastword $(REFERENCE_PATCHES))" || cp -r $(ECO_STAGING)/rtl $(ECO_STAGING)/reference_rtl; \
	done
	@$(PYTHON) $(ECO_STAGING)/model/alunite_rc_model.py vectors $(ECO_STAGING)/tests/cases \
	  > $(GRADE_ROOT)/stamps/vectors.log 2>&1 || { tail -20 $(GRADE_ROOT)/stamps/vectors.log; exit 1; }
	@$(call vector_check,$(ECO_STAGING)/tests/cases,$(BUILD_REVISION),$(BUILD_WINDOWS))
	@touch $(ECO_STAGING)/ready
	@rm -rf $(ECO_SOURCES).old && { test ! -d $(ECO_SOURCES) || mv $(ECO_SOURCES) $(ECO_SOURCES).old; } && \
	  mv $(ECO_STAGING) $(ECO_SOURCES) && rm -rf $(ECO_SOURCES).old

$(filter $(ECO_SOURCES)/%,$(RTL_FILES) $(EQ_REFERENCE_FILES)): $(ECO_READY) ;

$(BUILD)/stamps/synth.sum: $(ECO_READY)

eco-sources: $(ECO_READY)

# The patched model's own tests, run in the patched copy
ECO_MODEL_LOG    = $(abspath $(GRADE_ROOT))/checks/model_test.log

eco-model-test: $(ECO_READY)
	@mkdir -p $(dir $(ECO_MODEL_LOG))
	@cd $(ECO_SOURCES) && $(PYTHON) tests/model/run_tests.py > $(ECO_MODEL_LOG) 2>&1; \
	  status=$$?; tail -1 $(ECO_MODEL_LOG); exit $$status

# Sign-off's design descriptions, with every source in the patched copy and
# the directed tests of each ECO so far added. Sign-off takes at most 12
# bench runs, so the derivative's flag clear test runs among its own checks
# alone (flag-clear-test).
ECO_DESIGNS      := $(GRADE_ROOT)/designs
ECO_TESTS        := $(if $(WINDOWS),,+test=flag_clear +seed=12)$(if \
                    $(filter 1 2,$(ECO))$(REV)$(WINDOWS)$(LOW_POWER),;+test=negative_rail +seed=8)$(if \
                    $(filter 2,$(ECO))$(WINDOWS)$(LOW_POWER),;+test=step_clamp +seed=9)$(if \
                    $(WINDOWS),;+test=upper_windows +seed=10)$(if \
                    $(WINDOWS)$(LOW_POWER),;+test=test_mode +seed=11)

$(ECO_DESIGNS)/%.json: designs/%.json flow/eco_design.py $(ECO_READY)
	@mkdir -p $(@D)
	@$(call vector_check,$(ECO_SOURCES)/tests/cases,$(BUILD_REVISION),$(BUILD_WINDOWS))
	$(PYTHON) flow/eco_design.py --design $< --sources $(ECO_SOURCES) \
	  --tests '$(ECO_TESTS)' --add-files '$(if $(filter rc_lane,$*),$(LANE_DESIGN_FILES))' --out $@

eco-designs: $(ECO_DESIGNS)/rc_lane.json $(ECO_DESIGNS)/alunite_rc.json

level-signoff: eco-designs

endif

ifneq ($(ECO),)

# --------------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------------
# The start is the level's routed database of the base that the ECO names,
# which its own scripts rebuild in the base's folder. The stage ends where
# the finish stage ends. The top's base is built on the partition's base
# views, which the partition's ECO build has made first.
RELEASE_BUILD    := $(RELEASE_ROOT)/$(LEVEL)

$(RELEASE_BUILD)/6_final.odb: FORCE
	@$(MAKE) --no-print-directory ECO= $(RELEASE_FLAGS) LEVEL=$(LEVEL) finish

$(RELEASE_BUILD)/6_final.v $(RELEASE_BUILD)/6_final.def: $(RELEASE_BUILD)/6_final.odb

eco: $(BUILD)/6_final.odb

$(BUILD)/stamps/eco.sum: $(RELEASE_BUILD)/6_final.odb $(BUILD)/1_synth.v $(SRAM_FAST_LIBS) FORCE
	$(call signature,$(ECO_INPUTS),$(ECO_SETTINGS))

endif

ifeq ($(ECO),1)

# ECO 1 takes the patched netlist's changed cones into the release layout
# and places and repairs the new cells.
ECO_INPUTS       = $(RELEASE_BUILD)/6_final.odb $(BUILD)/1_synth.v $(RELEASE_BUILD)/1_synth.v $(SDC_FUNC) \
                   $(SDC_SHIFT) flow/eco.tcl flow/eco_cones.py tools/eco.mk tools/hooks/eco_points.py \
                   $(LATE_SCRIPTS)
ECO_SETTINGS     = FILL_CELLS ROUTE_SEED RCX_RULES $(LATE_SETTINGS)

$(BUILD)/6_final.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(BUILD)/reports
	$(ECO_POINTS_RECIPE)
	@$(PYTHON) flow/eco_cones.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) \
	  --registers $(BUILD)/eco_registers.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix eco$(ECO) \
	  --tcl $(BUILD)/eco_cones.tcl --report $(BUILD)/reports/6_eco_cones.rpt
	$(call run_stage,6_eco,START=$(RELEASE_BUILD)/6_final.odb \
	  $(call router,6_eco,$(FINISH_CHECKS),flow/eco.tcl,$(ROUTE_ALLOW)))
	@cat $(BUILD)/reports/6_eco_summary.rpt

endif

ifeq ($(ECO),2)

# ECO 2 is metal-only. The changed registers' new functions are mapped onto
# the base's spare cells and nets (flow/eco_spares.py), and the stage only
# moves pins and reroutes the nets that changed.
ECO_INPUTS       = $(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/6_final.v $(RELEASE_BUILD)/6_final.def \
                   $(BUILD)/1_synth.v $(RELEASE_BUILD)/1_synth.v $(SDC_FUNC) $(SDC_SHIFT) flow/eco_metal.tcl \
                   flow/eco_spares.py tools/eco.mk tools/hooks/eco_points.py $(LATE_SCRIPTS)
ECO_SETTINGS     = ROUTE_SEED RCX_RULES ECO_HOLD_ROUNDS $(LATE_SETTINGS)

# Rounds of hold repair with spare buffers on the changed registers
ECO_HOLD_ROUNDS  := 8
export ECO_HOLD_ROUNDS

$(BUILD)/6_final.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(BUILD)/reports
	$(ECO_POINTS_RECIPE)
	@$(PYTHON) flow/eco_spares.py --base $(RELEASE_BUILD)/6_final.v --patched $(BUILD)/1_synth.v \
	  --top $(DESIGN) --registers $(BUILD)/eco_registers.txt --liberty $(SLOW_LIBS) \
	  --def $(RELEASE_BUILD)/6_final.def --tcl $(BUILD)/eco_edits.tcl --report $(BUILD)/reports/6_eco_spares.rpt
	$(call run_stage,6_eco,START=$(RELEASE_BUILD)/6_final.odb \
	  $(call router,6_eco,$(FINISH_CHECKS),flow/eco_metal.tcl,$(ROUTE_ALLOW)))
	@cat $(BUILD)/reports/6_eco_summary.rpt

endif

ifneq ($(ECO),)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# The ECO's final netlist against the patched RTL. The checker runs in its
# own folder, so the partition's view is named by its full path.
eco-equivalence: private MACRO_LIBS := $(abspath $(MACRO_LIBS))
eco-equivalence: $(BUILD)/6_final.v
	$(EQUIVALENCE_RECIPE)

eco-equivalence-levels:
	$(MAKE) --no-print-directory LEVEL=rc_lane eco-equivalence
	$(MAKE) --no-print-directory LEVEL=alunite_rc eco-equivalence

endif
