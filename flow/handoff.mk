# ==========================================================================
# handoff.mk
# Hand-off package of each level to the chip top
# ==========================================================================

include tools/handoff.mk

.PHONY: handoff handoff-level handoff-bad handoff-bad-level shift-views

# --------------------------------------------------------------------------
# Package
# --------------------------------------------------------------------------
# Each level's package holds its layout, abstract, netlist, parasitics and
# Liberty views, its constraints of both modes as the timer holds them, the
# read-back of those constraints and the documents that go with it.
HANDOFF_DIR       ?= $(BUILD_ROOT)/handoff
PACKAGE            = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_THREADS   := 4
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast

# The sign-off run of each level, whose figures the read-back meets.
# SIGNOFF_ROOT moves the folders of both levels at once.
SIGNOFF_ROOT      ?= $(BUILD_ROOT)/signoff
SIGNOFF_FIGURES   ?= $(SIGNOFF_ROOT)/$(LEVEL)

# The command of the run, for the manifest, as the outer make was called
HANDOFF_COMMAND   ?= $(strip make $(MAKEOVERRIDES) $(MAKECMDGOALS))
export HANDOFF_COMMAND

GRAY_REPORT_RST   := runs/gray_report.rst
INTEGRATION_RST   := doc/integration.rst
RESET_REPORT_RST  := runs/reset_report.rst

# Package file and the build file that it copies
HANDOFF_COPIES     = $(DESIGN).gds=$(BUILD)/6_final.gds $(DESIGN).lef=$(BUILD)/$(DESIGN).lef \
                     $(DESIGN).v=$(BUILD)/6_final.v $(DESIGN).spef=$(BUILD)/6_final.spef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib=$(BUILD)/$(DESIGN)_$(corner).lib) \
                     $(foreach corner,$(HANDOFF_CORNERS),\
                       $(DESIGN)_shift_$(corner).lib=$(BUILD)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_DOCS       = gray_report.rst=$(GRAY_REPORT_RST) integration.rst=$(INTEGRATION_RST) \
                     reset_report.rst=$(RESET_REPORT_RST)

# The top's shift mode is also read back with the partition's shift view in
# place of its functional one, which shows that the shift view serves.
HANDOFF_TRIAL      = $(if $(filter %/rc_lane_slow.lib,$(MACRO_LIBS)),shift_view)
HANDOFF_READBACKS  = $(foreach mode,$(HANDOFF_MODES) $(HANDOFF_TRIAL),readback_$(mode).rpt)
HANDOFF_WRITTEN    = $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc=$(call handoff_mode_sdc,$(mode))) \
                     $(foreach file,$(HANDOFF_READBACKS),$(file)=)

handoff_name       = $(firstword $(subst =, ,$(1)))
handoff_source     = $(word 2,$(subst =, ,$(1)))
handoff_mode_sdc   = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))

handoff:
	$(MAKE) --no-print-directory LEVEL=rc_lane handoff-level
	$(MAKE) --no-print-directory LEVEL=alunite_rc handoff-level

# The documents go first, so that a missing report stops the run before the
# timing sessions.
handoff-level: $(foreach pair,$(HANDOFF_DOCS) $(HANDOFF_COPIES),$(PACKAGE)/$(call handoff_name,$(pair))) \
               $(foreach mode,$(HANDOFF_MODES),$(PACKAGE)/$(DESIGN)_$(mode).sdc) \
               $(addprefix $(PACKAGE)/,$(HANDOFF_READBACKS))
	$(PYTHON) flow/handoff.py manifest --folder $(PACKAGE) --level $(LEVEL) --command '$(HANDOFF_COMMAND)' \
	  --figures $(SIGNOFF_FIGURES) --copied $(HANDOFF_DOCS) $(HANDOFF_COPIES) --written $(HANDOFF_WRITTEN) \
	  --comparisons $(HANDOFF_READBACKS)

define handoff_copy
$(PACKAGE)/$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(pair))))

# A document that is missing stops the hand-off.
define handoff_document
$(PACKAGE)/$(call handoff_name,$(1)): FORCE
	@test -f $(call handoff_source,$(1)) || \
	  { echo "handoff: $(call handoff_source,$(1)) is missing, and the package needs it"; exit 1; }
	@mkdir -p $$(@D)
	cp $(call handoff_source,$(1)) $$@

endef
$(foreach pair,$(HANDOFF_DOCS),$(eval $(call handoff_document,$(pair))))

# --------------------------------------------------------------------------
# Shift-mode views
# --------------------------------------------------------------------------
# Written as the functional views are, one corner a session. The top reads
# the partition's shift views of the same corner.
SHIFT_VIEW_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(DESIGN)_shift_$(corner).lib)
view_macro_libs    = $(if $(filter slow,$(1)),$(MACRO_LIBS),$(if $(filter fast,$(1)),$(MACRO_FAST_LIBS),\
                       $(MACRO_TYPICAL_LIBS)))
shift_macro_libs   = $(patsubst %/rc_lane_$(1).lib,%/rc_lane_shift_$(1).lib,$(call view_macro_libs,$(1)))
SHIFT_VIEWS_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_SHIFT) flow/handoff_views.tcl \
                     tools/tools.mk tools/handoff.mk tools/hooks/stage.tcl \
                     $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call shift_macro_libs,$(corner))))

shift-views: $(SHIFT_VIEW_LIBS)

$(BUILD)/stamps/shift_views.sum: $(BUILD)/6_final.odb $(SRAM_FAST_LIBS) FORCE
	$(call signature,$(SHIFT_VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(BUILD)/$(DESIGN)_shift_%.lib: private PNR_THREADS := $(HANDOFF_THREADS)
$(BUILD)/$(DESIGN)_shift_%.lib: $(BUILD)/stamps/shift_views.sum
	@mkdir -p $(BUILD)/views
	$(call run_stage,8_shift_view_$*,PNR_THREADS=$(HANDOFF_THREADS) VIEW_CORNER=$* \
	  SHIFT_MACRO_LIBS='$(call shift_macro_libs,$*)' \
	  $(call router,8_shift_view_$*,,flow/handoff_views.tcl,$(HANDOFF_VIEWS_ALLOW)))

# --------------------------------------------------------------------------
# Constraints that stand alone
# --------------------------------------------------------------------------
# The timer writes each mode's constraints from the final database, with
# every value resolved, and the file must then hold constraints alone.
$(PACKAGE)/$(DESIGN)_%.sdc: private PNR_THREADS := $(HANDOFF_THREADS)
$(PACKAGE)/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) $(SDC_SHIFT) $(MACRO_LIBS) \
                            $(SIGNOFF_SDC_DIR)/sdc.tcl flow/handoff_sdc.tcl flow/handoff.py tools/handoff.mk
	@mkdir -p $(@D)
	$(call run_stage,8_handoff_sdc_$*,PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$*) \
	  HANDOFF_SDC=$@ \
	  $(call router,8_handoff_sdc_$*,,flow/handoff_sdc.tcl,$(HANDOFF_SDC_ALLOW)))
	$(PYTHON) flow/handoff.py sdc $@ --design $(DESIGN)

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------
# Each hand-off SDC is read alone in a session of its own, with the package's
# netlist and parasitics, the kit's libraries at SS and the macros' slow
# views, the partition's from its package. Its worst slack is compared with
# that of the sign-off run, which must have read the same layout,
# constraints and macro views.
#
# OpenSTA passes no rising edge through a clock gate whose clock arc holds a
# when condition while its test enable is tied high, as scan_en ties the
# cfg_clk gate in shift mode, and the registers behind it would go untimed.
# The sessions read copies of the kit's sequential libraries without that
# condition, made in the build folder.
READBACK_KIT_LIBS  = $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(BUILD)/views/$(notdir $(lib)),$(lib)))
READBACK_MACROS    = $(patsubst %/rc_lane_slow.lib,$(HANDOFF_DIR)/rc_lane/rc_lane_slow.lib,$(MACRO_LIBS))
READBACK_LIBS      = $(READBACK_KIT_LIBS) $(READBACK_MACROS)
READBACK_DIR       = $(BUILD)/handoff

# The partition's view is the one of the macro views that the project builds,
# and the sign-off run of the top must have read it too.
READBACK_SIGNED    = $(filter $(HANDOFF_DIR)/%,$(READBACK_MACROS))

# The read-back and the sign-off run time the same layout, the one from
# the flow's SPEF and the other from its own extraction, and each takes the
# port budgets from a reference register of its own extraction. The
# tolerance is the one that sign-off keeps between its own runs, 2% of the
# functional period. At 1% the top's setup read back 11.2 ps under
# sign-off's in the release run, with the same constraints.
READBACK_TOLERANCE := 20

# Messages let pass. The kit's Liberty holds timing groups from output
# ports (1212). In shift mode the top's functional clock ports are
# deselected at their muxes and carry no input delay.
READBACK_ALLOW     := 1212
READBACK_FINDINGS  := 'input ports missing set_input_delay:core_clk' \
                      'input ports missing set_input_delay:lane?_clk'

$(BUILD)/views/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(1) name, $(2) SDC, $(3) mode, $(4) libraries. The session leaves its
# report and log in the build folder. A session that stops early leaves
# sections out of its report, which the judgement then finds missing.
define readback_session
	@mkdir -p $(READBACK_DIR) $(BUILD)/logs
	@echo "handoff read-back: $(LEVEL) $(1)"
	@rm -f $(READBACK_DIR)/$(1).rpt
	@READBACK_REPORT=$(READBACK_DIR)/$(1).rpt READBACK_LIBS='$(4)' READBACK_NETLIST=$(PACKAGE)/$(DESIGN).v \
	  READBACK_SPEF=$(PACKAGE)/$(DESIGN).spef READBACK_SDC=$(2) READBACK_DESIGN=$(DESIGN) READBACK_MODE=$(3) \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_readback.tcl \
	  > $(BUILD)/logs/8_readback_$(1).log 2>&1 || true
endef

# $(1) name, $(2) SDC, $(3) mode, $(4) libraries, $(5) summary, $(6) folder
# of the sign-off figures
readback_judge = $(PYTHON) flow/handoff.py readback --level $(LEVEL) --session $(1) --mode $(3) --sdc $(2) \
                   --libs $(4) --report $(READBACK_DIR)/$(1).rpt --log $(BUILD)/logs/8_readback_$(1).log \
                   --figures $(6) --signed $(BUILD)/6_final.def $(call handoff_mode_sdc,$(3)) $(READBACK_SIGNED) \
                   --tolerance $(READBACK_TOLERANCE) --allow-message $(READBACK_ALLOW) \
                   $(if $(filter shift,$(3)),--allow-finding $(READBACK_FINDINGS)) --summary $(5)

READBACK_INPUTS    = $(PACKAGE)/$(DESIGN).v $(PACKAGE)/$(DESIGN).spef $(READBACK_LIBS) flow/handoff_readback.tcl \
                     flow/handoff.py FORCE

$(PACKAGE)/readback_%.rpt: $(PACKAGE)/$(DESIGN)_%.sdc $(READBACK_INPUTS)
	$(call readback_session,$*,$<,$*,$(READBACK_LIBS))
	$(call readback_judge,$*,$<,$*,$(READBACK_LIBS),$@,$(SIGNOFF_FIGURES))

READBACK_TRIAL_LIBS = $(subst /rc_lane_slow.lib,/rc_lane_shift_slow.lib,$(READBACK_LIBS))

$(PACKAGE)/readback_shift_view.rpt: $(PACKAGE)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/rc_lane/rc_lane_shift_slow.lib \
                                    $(READBACK_INPUTS)
	$(call readback_session,shift_view,$<,shift,$(READBACK_TRIAL_LIBS))
	$(call readback_judge,shift_view,$<,shift,$(READBACK_TRIAL_LIBS),$@,$(SIGNOFF_FIGURES))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# The standalone check must fail on constraints that source the helper,
# keep a variable and compute a value. The read-back must fail on
# constraints without lane_clk and with a port that matches nothing, and on
# a folder without sign-off figures. Both run on the partition's package.
HANDOFF_BAD_SDC      := tests/cases/handoff_bad_standalone.sdc
HANDOFF_BAD_READBACK := tests/cases/handoff_bad_rc_lane_func.sdc
HANDOFF_BAD_DIR       = $(BUILD)/handoff/bad

# $(1) command, $(2) its output, $(3) findings that the output must hold
define handoff_expect_failure
	@output=$(strip $(2)); $(1) > $$output 2>&1; status=$$?; grep "^FAIL" $$output; \
	  test $$status -eq 1 || { echo "handoff-bad: the check did not fail, see $$output"; exit 1; }; \
	  for finding in $(3); do \
	    grep -q "^FAIL .*$$finding" $$output || { echo "handoff-bad: no failure for '$$finding', see $$output"; exit 1; }; \
	  done
	@echo "$(notdir $(2)): the check failed as it must"
endef

handoff-bad:
	$(MAKE) --no-print-directory LEVEL=rc_lane handoff-bad-level

handoff-bad-level: $(PACKAGE)/$(DESIGN).v $(PACKAGE)/$(DESIGN).spef $(READBACK_LIBS)
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(call handoff_expect_failure,$(PYTHON) flow/handoff.py sdc $(HANDOFF_BAD_SDC) --design rc_lane,\
	  $(HANDOFF_BAD_DIR)/standalone.out,'source.reads.another.file' 'set.is.not.a.constraint' \
	  'is.not.a.number' 'argument.expansion' 'is.computed')
	$(call readback_session,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_LIBS))
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_LIBS),\
	  $(HANDOFF_BAD_DIR)/readback.rpt,$(SIGNOFF_FIGURES)),$(HANDOFF_BAD_DIR)/readback.out,\
	  "port.'probe_dumped'.not.found" 'unconstrained.endpoints' 'unclocked.register')
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_LIBS),\
	  $(HANDOFF_BAD_DIR)/figures.rpt,tests/cases),$(HANDOFF_BAD_DIR)/figures.out,'no.sign-off.figures')
