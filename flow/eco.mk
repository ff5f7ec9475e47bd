# ==========================================================================
# eco.mk
# ECO builds on the 1.0 GHz release layouts
# ==========================================================================

ifneq ($(ECO),)

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/cases/ stay as released. The ECO's patches
# apply to a copy, and the patched model writes the workload vectors there.
ECO_PATCHES      := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES  = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) \
                    $(wildcard tests/cases/workload_*.hex) $(wildcard tests/model/*.py) $(ECO_PATCHES) \
                    flow/eco.mk
ECO_READY        := $(ECO_SOURCES)/ready

$(GRADE_ROOT)/stamps/sources.sum: FORCE
	$(call signature,$(ECO_SOURCE_FILES),ECO)

$(ECO_READY): $(GRADE_ROOT)/stamps/sources.sum
	@echo "eco sources: $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests
	@cp -r rtl tb model $(ECO_SOURCES)/
	@cp -r tests/cases tests/model $(ECO_SOURCES)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@$(PYTHON) $(ECO_SOURCES)/model/alunite_rc_model.py vectors $(ECO_SOURCES)/tests/cases \
	  > $(GRADE_ROOT)/stamps/vectors.log 2>&1 || { tail -20 $(GRADE_ROOT)/stamps/vectors.log; exit 1; }
	@touch $@

$(filter $(ECO_SOURCES)/%,$(RTL_FILES)): $(ECO_READY) ;

$(BUILD)/stamps/synth.sum: $(ECO_READY)

eco-sources: $(ECO_READY)

# The patched model's own tests, run in the patched copy
ECO_MODEL_LOG    = $(abspath $(GRADE_ROOT))/checks/model_test.log

eco-model-test: $(ECO_READY)
	@mkdir -p $(dir $(ECO_MODEL_LOG))
	@cd $(ECO_SOURCES) && $(PYTHON) tests/model/run_tests.py > $(ECO_MODEL_LOG) 2>&1; \
	  status=$$?; tail -1 $(ECO_MODEL_LOG); exit $$status

# Sign-off's design descriptions, with every source in the patched copy and
# the ECO's own tests added
ECO_DESIGNS      := $(GRADE_ROOT)/designs
ECO_TESTS        := +test=negative_rail +seed=8

$(ECO_DESIGNS)/%.json: designs/%.json flow/eco_design.py $(ECO_READY)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_design.py --design $< --sources $(ECO_SOURCES) \
	  --tests '$(ECO_TESTS)' --out $@

eco-designs: $(ECO_DESIGNS)/rc_lane.json $(ECO_DESIGNS)/alunite_rc.json

# --------------------------------------------------------------------------
# ECO stage
# --------------------------------------------------------------------------
# The start is the level's routed release database, which the frozen
# scripts rebuild in the 1.0 GHz folder. The stage takes the patched
# netlist's changed cones into it and ends where the finish stage ends.
RELEASE_BUILD    := $(RELEASE_ROOT)/$(LEVEL)

# The top's release is built on the partition's release views, which the
# partition's ECO build has made first.
$(RELEASE_BUILD)/6_final.odb: FORCE
	@$(MAKE) --no-print-directory ECO= LEVEL=$(LEVEL) finish

ECO_INPUTS       = $(RELEASE_BUILD)/6_final.odb $(BUILD)/1_synth.v $(RELEASE_BUILD)/1_synth.v $(SDC_FUNC) \
                   $(SDC_SHIFT) flow/eco.tcl flow/eco_cones.py tools/eco.mk tools/hooks/eco_points.py \
                   $(LATE_SCRIPTS)
ECO_SETTINGS     = FILL_CELLS ROUTE_SEED RCX_RULES $(LATE_SETTINGS)

eco: $(BUILD)/6_final.odb

$(BUILD)/stamps/eco.sum: $(RELEASE_BUILD)/6_final.odb $(BUILD)/1_synth.v $(SRAM_FAST_LIBS) FORCE
	$(call signature,$(ECO_INPUTS),$(ECO_SETTINGS))

$(BUILD)/6_final.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(BUILD)/reports
	$(ECO_POINTS_RECIPE)
	@$(PYTHON) flow/eco_cones.py --netlist $(BUILD)/1_synth.v --top $(DESIGN) \
	  --registers $(BUILD)/eco_registers.txt --lef $(CELL_LEFS) $(MACRO_LEFS) --prefix eco$(ECO) \
	  --tcl $(BUILD)/eco_cones.tcl --report $(BUILD)/reports/6_eco_cones.rpt
	$(call run_stage,6_eco,START=$(RELEASE_BUILD)/6_final.odb \
	  $(call router,6_eco,$(FINISH_CHECKS),flow/eco.tcl,$(ROUTE_ALLOW)))
	@cat $(BUILD)/reports/6_eco_summary.rpt

level-signoff: eco-designs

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
