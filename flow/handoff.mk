# ==========================================================================
# handoff.mk
# Hand-off package of each level to the chip top
# ==========================================================================

include tools/handoff.mk

.PHONY: handoff handoff-grade handoff-level handoff-bad handoff-bad-grade handoff-bad-level shift-views

# --------------------------------------------------------------------------
# Package
# --------------------------------------------------------------------------
# Each level's package holds its layout, abstract, netlist, parasitics and
# Liberty views, its constraints of both modes as the timer holds them, the
# read-back of those constraints and the documents that go with it. The
# sessions keep their logs, stamps and reports in a work folder beside the
# packages, so that the hand-off writes nothing into the build folder.
HANDOFF_DIR       ?= $(BUILD_ROOT)/handoff
PACKAGE            = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_WORK       = $(HANDOFF_DIR)/work/$(LEVEL)
HANDOFF_THREADS   := 4
HANDOFF_MODES     := func shift
HANDOFF_CORNERS   := slow typical fast

# The sign-off run of each level, whose figures the read-back meets and
# whose parasitics the package holds. SIGNOFF_ROOT moves the folders of
# both levels at once.
SIGNOFF_ROOT      ?= $(BUILD_ROOT)/signoff
SIGNOFF_FIGURES   ?= $(SIGNOFF_ROOT)/$(LEVEL)

# The command of the run, for the manifest, as the outer make was called
HANDOFF_COMMAND   ?= $(strip make $(MAKEOVERRIDES) $(MAKECMDGOALS))
export HANDOFF_COMMAND

GRAY_REPORT_RST   := runs/gray_report$(GRADE_SUFFIX).rst
INTEGRATION_RST   := doc/integration.rst
RESET_REPORT_RST  := runs/reset_report$(if $(WINDOWS)$(LOW_POWER),$(GRADE_SUFFIX)).rst

# Sign-off names its corners SS, TT and FF.
signoff_corner     = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
signoff_spef       = $(SIGNOFF_FIGURES)/parasitics/$(call signoff_corner,$(1)).spef

# Package file and the file that it copies
HANDOFF_COPIES     = $(DESIGN).gds=$(BUILD)/6_final.gds $(DESIGN).lef=$(BUILD)/$(DESIGN).lef \
                     $(DESIGN).v=$(BUILD)/6_final.v \
                     $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib=$(BUILD)/$(DESIGN)_$(corner).lib) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef=$(call signoff_spef,$(corner)))
HANDOFF_DOCS       = gray_report.rst=$(GRAY_REPORT_RST) integration.rst=$(INTEGRATION_RST) \
                     reset_report.rst=$(RESET_REPORT_RST)

# The top's shift mode is also read back with the partition's shift view in
# place of its functional one, which shows that the shift view serves.
HANDOFF_TRIAL      = $(if $(filter %/rc_lane_slow.lib,$(MACRO_LIBS)),shift_view)
HANDOFF_READBACKS  = $(foreach mode,$(HANDOFF_MODES) $(HANDOFF_TRIAL),readback_$(mode).rpt)
HANDOFF_WRITTEN    = $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc=$(call handoff_mode_sdc,$(mode))) \
                     $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_shift_$(corner).lib=$(BUILD)/6_final.odb) \
                     $(foreach file,$(HANDOFF_READBACKS),$(file)=)

handoff_name       = $(firstword $(subst =, ,$(1)))
handoff_source     = $(word 2,$(subst =, ,$(1)))
handoff_mode_sdc   = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))

# --------------------------------------------------------------------------
# Grades
# --------------------------------------------------------------------------
# Every build in turn (both grades, the revision 0x02 base, the ECOs, the
# six-window derivative and the low-power build), or the one that GRADE,
# REV, ECO, WINDOWS or LOW_POWER names. A folder given on the command line
# belongs to one build, so it needs one of them too.
given              = $(filter command line environment,$(origin $(1)))
HANDOFF_GRADES     = $(if $(call given,ECO),ECO=$(ECO),$(if $(call given,REV),REV=$(REV),\
                       $(if $(call given,WINDOWS),WINDOWS=$(WINDOWS),$(if $(call given,LOW_POWER),LOW_POWER=$(LOW_POWER),\
                       $(if $(call given,GRADE),GRADE=$(GRADE),$(SIGNOFF_BUILDS))))))

# The read-back checks on bad input are the same code at every build and
# run at both grades, whose partitions CI lays out.
HANDOFF_BAD_GRADES = $(if $(call given,GRADE),GRADE=$(GRADE),$(foreach grade,$(GRADES),GRADE=$(grade)))
HANDOFF_FIXED      = $(foreach name,BUILD_ROOT HANDOFF_DIR SIGNOFF_ROOT SIGNOFF_FIGURES,\
                       $(if $(filter command line environment,$(origin $(name))),$(name)))

# $(1) target of one build, $(2) name of the run, $(3) its closing words, $(4) builds
define handoff_grades
	+@if [ -n "$(word 2,$(4))" ] && [ -n "$(strip $(HANDOFF_FIXED))" ]; then \
	  echo "$(2): $(strip $(HANDOFF_FIXED)) names the folders of one build, so give GRADE, REV, ECO, WINDOWS or LOW_POWER too"; exit 1; fi; \
	missed=""; \
	for build in $(4); do \
	  $(MAKE) --no-print-directory $$build $(1) || missed="$$missed $$build"; \
	done; \
	if [ -n "$$missed" ]; then echo "$(2): missed at$$missed"; exit 1; fi; \
	echo "$(2): $(3) at $(4)"
endef

handoff:
	$(call handoff_grades,handoff-grade,handoff,both packages built and read back,$(HANDOFF_GRADES))

handoff-grade:
	$(MAKE) --no-print-directory LEVEL=rc_lane handoff-level
	$(MAKE) --no-print-directory LEVEL=alunite_rc handoff-level

# The documents go first, so that a missing report stops the run before the
# timing sessions.
handoff-level: $(foreach pair,$(HANDOFF_DOCS) $(HANDOFF_COPIES),$(PACKAGE)/$(call handoff_name,$(pair))) \
               $(foreach corner,$(HANDOFF_CORNERS),$(PACKAGE)/$(DESIGN)_shift_$(corner).lib) \
               $(foreach mode,$(HANDOFF_MODES),$(PACKAGE)/$(DESIGN)_$(mode).sdc) \
               $(addprefix $(PACKAGE)/,$(HANDOFF_READBACKS))
	$(PYTHON) flow/handoff.py manifest --folder $(PACKAGE) --level $(LEVEL) --grade $(GRADE) --build '$(BUILD_TITLE)' \
	  --period $(CLOCK_PERIOD) --command '$(HANDOFF_COMMAND)' --figures $(SIGNOFF_FIGURES) \
	  --copied $(HANDOFF_DOCS) $(HANDOFF_COPIES) --written $(HANDOFF_WRITTEN) --comparisons $(HANDOFF_READBACKS)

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

# The sign-off run leaves the parasitics that it timed, one file a corner,
# which no rule here makes.
$(SIGNOFF_FIGURES)/parasitics/%.spef:
	@echo "handoff: $@ is missing, and the package takes its parasitics from the sign-off run of $(LEVEL)"
	@exit 1

# $(1) stage, $(2) command. The log stays in the work folder.
define handoff_stage
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "$(1): $(LEVEL)"
	@STAGE=$(1) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/logs/$(1).log; exit 1; }
endef

# --------------------------------------------------------------------------
# Shift-mode views
# --------------------------------------------------------------------------
# Written as the functional views are, one corner a session, on the flow's
# extraction. The top reads the partition's shift views of the same corner
# from its package.
SHIFT_VIEW_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(PACKAGE)/$(DESIGN)_shift_$(corner).lib)
view_macro_libs    = $(if $(filter slow,$(1)),$(MACRO_LIBS),$(if $(filter fast,$(1)),$(MACRO_FAST_LIBS),\
                       $(MACRO_TYPICAL_LIBS)))
shift_macro_libs   = $(patsubst %/rc_lane_$(1).lib,$(HANDOFF_DIR)/rc_lane/rc_lane_shift_$(1).lib,\
                       $(call view_macro_libs,$(1)))
SHIFT_VIEWS_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_SHIFT) flow/handoff_views.tcl \
                     tools/tools.mk tools/handoff.mk tools/hooks/stage.tcl \
                     $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call shift_macro_libs,$(corner))))

shift-views: $(SHIFT_VIEW_LIBS)

$(HANDOFF_WORK)/stamps/shift_views.sum: $(BUILD)/6_final.odb $(SRAM_FAST_LIBS) \
                                        $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call shift_macro_libs,$(corner)))) FORCE
	$(call signature,$(SHIFT_VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(PACKAGE)/$(DESIGN)_shift_%.lib: private PNR_THREADS := $(HANDOFF_THREADS)
$(PACKAGE)/$(DESIGN)_shift_%.lib: $(HANDOFF_WORK)/stamps/shift_views.sum
	@mkdir -p $(@D)
	$(call handoff_stage,8_shift_view_$*,HANDOFF_WORK=$(HANDOFF_WORK) VIEW_CORNER=$* SHIFT_VIEW=$@ \
	  SHIFT_MACRO_LIBS='$(call shift_macro_libs,$*)' \
	  $(call handoff_router,8_shift_view_$*,flow/handoff_views.tcl,$(HANDOFF_VIEWS_ALLOW)))

# --------------------------------------------------------------------------
# Constraints that stand alone
# --------------------------------------------------------------------------
# The timer writes each mode's constraints from the final database, with
# every value resolved, and the file must then hold constraints alone. The
# port budgets take their reference register from the clock arrivals on
# the package's SS parasitics, which the read-back times.
$(PACKAGE)/$(DESIGN)_%.sdc: private PNR_THREADS := $(HANDOFF_THREADS)
$(PACKAGE)/$(DESIGN)_%.sdc: $(BUILD)/6_final.odb $(PACKAGE)/$(DESIGN)_slow.spef $(SDC_FUNC) $(SDC_SHIFT) \
                            $(MACRO_LIBS) $(SIGNOFF_SDC_DIR)/sdc.tcl flow/handoff_sdc.tcl flow/handoff.py \
                            tools/handoff.mk
	@mkdir -p $(@D)
	$(call handoff_stage,8_handoff_sdc_$*,HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$*) HANDOFF_SDC=$@ \
	  HANDOFF_SPEF=$(PACKAGE)/$(DESIGN)_slow.spef \
	  $(call handoff_router,8_handoff_sdc_$*,flow/handoff_sdc.tcl,$(HANDOFF_SDC_ALLOW)))
	$(PYTHON) flow/handoff.py sdc $@ --design $(DESIGN) $(if $(filter func,$*),--clock core_clk --period $(CLOCK_PERIOD))

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------
# Each hand-off SDC is read alone in a session of its own, with the package's
# netlist and SS parasitics, the kit's libraries at SS and the macros' slow
# views, the partition's from its package. Its worst slack is compared with
# that of the sign-off run, which must have read the same layout,
# constraints and macro views, at the grade's period.
# The kit's libraries are read as shipped.
READBACK_KIT_LIBS  = $(SLOW_LIBS)
READBACK_MACROS    = $(patsubst %/rc_lane_slow.lib,$(HANDOFF_DIR)/rc_lane/rc_lane_slow.lib,$(MACRO_LIBS))
READBACK_LIBS      = $(READBACK_KIT_LIBS) $(READBACK_MACROS)

# The partition's view is the one of the macro views that the project builds,
# and the sign-off run of the top must have read it too.
READBACK_SIGNED    = $(filter $(HANDOFF_DIR)/%,$(READBACK_MACROS))

# The read-back and the sign-off run time the same layout on the same
# parasitics, but the timers differ. The tolerance is the one that sign-off
# keeps between its own runs, 2% of the functional period.
READBACK_TOLERANCE := 2

# Messages let pass. The kit's Liberty holds timing groups from output
# ports (1212). The shift constraints take the test enable of a clock gate
# that scan_en holds high as 0, which the timer reports (1521). In shift
# mode the top's functional clock ports are deselected at their muxes and
# carry no input delay.
READBACK_ALLOW     := 1212 1521
READBACK_FINDINGS  := 'input ports missing set_input_delay:core_clk' \
                      'input ports missing set_input_delay:lane?_clk'

# $(1) name, $(2) SDC, $(3) mode, $(4) libraries, $(5) netlist, $(6)
# parasitics. The session leaves its report and log in the work folder. A
# session that stops early leaves sections out of its report, which the
# judgement then finds missing.
define readback_session
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff read-back: $(LEVEL) $(1)"
	@rm -f $(HANDOFF_WORK)/readback_$(1).rpt
	@READBACK_REPORT=$(HANDOFF_WORK)/readback_$(1).rpt READBACK_LIBS='$(4)' READBACK_NETLIST=$(strip $(5)) \
	  READBACK_SPEF=$(strip $(6)) READBACK_SDC=$(2) READBACK_DESIGN=$(DESIGN) READBACK_MODE=$(3) \
	  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_readback.tcl \
	  > $(HANDOFF_WORK)/logs/8_readback_$(1).log 2>&1 || true
endef

# $(1) name, $(2) SDC, $(3) mode, $(4) libraries, $(5) summary, $(6) folder
# of the sign-off figures. The run bears the name of the grade's sign-off
# configuration.
readback_judge = $(PYTHON) flow/handoff.py readback --level $(LEVEL) --run $(basename $(notdir $(CONFIG))) \
                   --session $(1) --mode $(3) --sdc $(2) --libs $(4) --report $(HANDOFF_WORK)/readback_$(1).rpt \
                   --log $(HANDOFF_WORK)/logs/8_readback_$(1).log --figures $(6) \
                   --signed $(BUILD)/6_final.def $(call handoff_mode_sdc,$(3)) $(READBACK_SIGNED) \
                   --period $(CLOCK_PERIOD) --tolerance-percent $(READBACK_TOLERANCE) \
                   --allow-message $(READBACK_ALLOW) \
                   $(if $(filter shift,$(3)),--allow-finding $(READBACK_FINDINGS)) --summary $(5)

READBACK_INPUTS    = $(PACKAGE)/$(DESIGN).v $(PACKAGE)/$(DESIGN)_slow.spef $(READBACK_LIBS) \
                     flow/handoff_readback.tcl flow/handoff.py FORCE

$(PACKAGE)/readback_%.rpt: $(PACKAGE)/$(DESIGN)_%.sdc $(READBACK_INPUTS)
	$(call readback_session,$*,$<,$*,$(READBACK_LIBS),$(PACKAGE)/$(DESIGN).v,$(PACKAGE)/$(DESIGN)_slow.spef)
	$(call readback_judge,$*,$<,$*,$(READBACK_LIBS),$@,$(SIGNOFF_FIGURES))

READBACK_TRIAL_LIBS = $(subst /rc_lane_slow.lib,/rc_lane_shift_slow.lib,$(READBACK_LIBS))

$(PACKAGE)/readback_shift_view.rpt: $(PACKAGE)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/rc_lane/rc_lane_shift_slow.lib \
                                    $(READBACK_INPUTS)
	$(call readback_session,shift_view,$<,shift,$(READBACK_TRIAL_LIBS),$(PACKAGE)/$(DESIGN).v,\
	  $(PACKAGE)/$(DESIGN)_slow.spef)
	$(call readback_judge,shift_view,$<,shift,$(READBACK_TRIAL_LIBS),$@,$(SIGNOFF_FIGURES))

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# The standalone check must fail on constraints that source the helper,
# keep a variable and compute a value, and on a core_clk of another grade's
# period. The read-back must fail, at every grade, on constraints without
# lane_clk and with a port that matches nothing, on a folder without
# sign-off figures, on figures of another period and on a run that read
# another DEF than the one handed off. It reads the
# partition's final netlist and the flow's parasitics, which need no
# sign-off run.
HANDOFF_BAD_SDC      := tests/cases/handoff_bad_standalone.sdc
HANDOFF_BAD_READBACK := tests/cases/handoff_bad_rc_lane_func.sdc
HANDOFF_BAD_FIGURES  := tests/cases/handoff_bad_figures
HANDOFF_BAD_INPUTS   := tests/cases/handoff_bad_inputs
HANDOFF_BAD_DIR       = $(HANDOFF_WORK)/bad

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
	@mkdir -p $(HANDOFF_DIR)/bad
	$(call handoff_expect_failure,$(PYTHON) flow/handoff.py sdc $(HANDOFF_BAD_SDC) --design rc_lane,\
	  $(HANDOFF_DIR)/bad/standalone.out,'source.reads.another.file' 'set.is.not.a.constraint' \
	  'is.not.a.number' 'argument.expansion' 'is.computed')
	$(call handoff_expect_failure,$(PYTHON) flow/handoff.py sdc $(HANDOFF_BAD_READBACK) --design rc_lane \
	  --clock core_clk --period 909,$(HANDOFF_DIR)/bad/period.out,"has.the.period.1000..not.the.grade's.909")
	$(call handoff_grades,handoff-bad-grade,handoff-bad,every read-back check failed as it must,$(HANDOFF_BAD_GRADES))

handoff-bad-grade:
	$(MAKE) --no-print-directory LEVEL=rc_lane handoff-bad-level

handoff-bad-level: $(BUILD)/6_final.v $(BUILD)/6_final.spef $(READBACK_KIT_LIBS)
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(call readback_session,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_KIT_LIBS),$(BUILD)/6_final.v,\
	  $(BUILD)/6_final.spef)
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_KIT_LIBS),\
	  $(HANDOFF_BAD_DIR)/readback.rpt,$(SIGNOFF_FIGURES)),$(HANDOFF_BAD_DIR)/readback.out,\
	  "port.'probe_dumped'.not.found" 'unconstrained.endpoints' 'unclocked.register')
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_KIT_LIBS),\
	  $(HANDOFF_BAD_DIR)/figures.rpt,tests/cases),$(HANDOFF_BAD_DIR)/figures.out,'no.sign-off.figures')
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_KIT_LIBS),\
	  $(HANDOFF_BAD_DIR)/changed.rpt,$(HANDOFF_BAD_INPUTS)),$(HANDOFF_BAD_DIR)/changed.out,'differs.from.the')
	$(call handoff_expect_failure,$(call readback_judge,bad,$(HANDOFF_BAD_READBACK),func,$(READBACK_KIT_LIBS),\
	  $(HANDOFF_BAD_DIR)/period.rpt,$(HANDOFF_BAD_FIGURES)),$(HANDOFF_BAD_DIR)/period.out,\
	  "core_clk.period.of.500.ps..not.the.grade's.$(CLOCK_PERIOD).ps")
