# ==========================================================================
# flat_checks.mk
# Flat timing, clock, lane-pin and constraint figure checks
# ==========================================================================

.PHONY: flat-timing flat-timing-bad flat-timing-run clock-report clock-report-bad clock-report-run \
        lane-pin-timing lane-pin-timing-bad lane-pin-timing-run sdc-figures sdc-figures-bad sdc-figures-run

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# The routed and extracted partition and top, read flat. Neither is built
# from here, so a check never starts a stage of the flow.
FLAT_DIR         := $(BUILD_ROOT)/checks/flat
FLAT_BAD_DIR     := $(FLAT_DIR)_bad
FLAT_LOCK        := $(BUILD_ROOT)/checks/flat_sessions.lock
FLAT_LANE_BUILD  := $(BUILD_ROOT)/rc_lane
FLAT_TOP_BUILD   := $(BUILD_ROOT)/alunite_rc
FLAT_THREADS     := 4

# Both flavors that the top reads, whichever level is set, and the SRAMs'
# one view at either corner. The loop variable stands in for the level's
# VT_FLAVORS while corner_libs expands.
FLAT_SRAM_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
FLAT_SS_LIBS      = $(foreach VT_FLAVORS,L R $(GRADE_VT),$(call corner_libs,SS)) $(FLAT_SRAM_LIBS)
FLAT_FF_LIBS      = $(foreach VT_FLAVORS,L R $(GRADE_VT),$(call corner_libs,FF)) $(FLAT_SRAM_LIBS)

FLAT_SDCS        := constraints/alunite_rc_func.sdc constraints/alunite_rc_shift.sdc \
                    constraints/rc_lane_func.sdc constraints/rc_lane_shift.sdc

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------
# Slack in every mode and corner, and the clock targets of the Alunite-RC
# clocking, section 5, and the design review, finding R9, in ps
FLAT_MIN_SLACK          := 0
FLAT_MAX_INSERTION      := 600
FLAT_MAX_SKEW           := 100
FLAT_MAX_PARTITION_SKEW := 80
FLAT_MAX_LANE_INSERTION := 350
FLAT_MAX_LANE_SKEW      := 80

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# Messages let pass. In shift mode the functional clock pins are
# deselected at their muxes and carry no delay (STA-9760 for core_clk and
# the eight lane clocks).
FLAT_SHIFT_ALLOW := {STA-9760:9 input(s) have no delay, first core_clk}

# $(1) session, $(2) script, $(3) mode, $(4) corner, $(5) messages let
# pass. One mode and corner a session, at most 4 threads; the wall time and
# peak memory go beside the log.
flat_session = FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_LIBS='$(FLAT_$(4)_LIBS)' FLAT_PORT_MEAN=$(TOP_PORT_MEAN) \
                 FLAT_SDC=constraints/alunite_rc_$(3).sdc FLAT_LANE_SDC=constraints/rc_lane_$(3).sdc \
                 FLAT_LANE_BUILD=$(FLAT_LANE_BUILD) FLAT_TOP_BUILD=$(FLAT_TOP_BUILD) FLAT_THREADS=$(FLAT_THREADS) \
                 STAGE_CHECKS= STAGE_ALLOW='$(5)' STAGE_SCRIPT=$(2) \
                 /usr/bin/time -f '%e %M' -o $(FLAT_DIR)/logs/$(1).time \
                 laypnr --no-guess --run-record $(FLAT_DIR)/logs/$(1).run.json -no_init -no_splash \
                   -threads $(FLAT_THREADS) -exit tools/hooks/stage.tcl > $(FLAT_DIR)/logs/$(1).log 2>&1

# $(1) session without its corner, $(2) script, $(3) mode, $(4) messages
# let pass. The SS and FF sessions run side by side, and a lock, shared by
# the real checks and their twins, holds all flat checks to these two at a
# time. Earlier reports of the pair go first.
define flat_pair
	@mkdir -p $(FLAT_DIR)/logs $(dir $(FLAT_LOCK))
	@rm -f $(FLAT_DIR)/$(1)_* $(FLAT_DIR)/logs/$(1)_*
	@echo "$(1): SS and FF"
	@exec 9> $(FLAT_LOCK); flock 9; \
	  $(call flat_session,$(1)_ss,$(2),$(3),SS,$(4)) & ss=$$!; \
	  $(call flat_session,$(1)_ff,$(2),$(3),FF,$(4)); ff=$$?; \
	  wait $$ss; ss=$$?; \
	  for session in $(1)_ss:$$ss $(1)_ff:$$ff; do \
	    test $${session#*:} -eq 0 || { tail -20 $(FLAT_DIR)/logs/$${session%:*}.log; exit 1; }; \
	  done
endef

# $(1) check command, $(2) its output, $(3) words that its FAIL lines must
# hold, with a dot for a space. The twin passes only where the check fails
# on each of them, and, with a tightened limit ($(4) set), leaves no limit
# met.
define flat_expect_failure
	@$(1) > $(2) 2>&1; status=$$?; grep "^FAIL" $(2); \
	  test $$status -eq 1 || { echo "FAIL  the check did not fail, see $(2)"; exit 1; }; \
	  for words in $(3); do \
	    grep -q "^FAIL .*$$words" $(2) || { echo "FAIL  no failure for '$$words', see $(2)"; exit 1; }; \
	  done; \
	  test -z "$(4)" || ! grep "^pass .*at \(least\|most\)" $(2) || { echo "FAIL  a limit is met, see $(2)"; exit 1; }
	@echo "$(notdir $(2)): the check failed as it must"
endef

# The twins rerun their sessions into a folder of their own, so that the
# real run's reports and summaries stay readable after both have run.
flat-timing-bad clock-report-bad lane-pin-timing-bad sdc-figures-bad: override FLAT_DIR := $(FLAT_BAD_DIR)

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
flat-timing-run:
	@rm -f $(FLAT_DIR)/timing_summary.rpt
	$(call flat_pair,timing_func,flow/flat_timing.tcl,func)
	$(call flat_pair,timing_shift,flow/flat_timing.tcl,shift,$(FLAT_SHIFT_ALLOW))

flat-timing: flat-timing-run
	$(PYTHON) flow/flat_check.py timing --reports $(FLAT_DIR) --summary $(FLAT_DIR)/timing_summary.rpt \
	  --min-slack $(FLAT_MIN_SLACK) --sdc $(FLAT_SDCS) --port-mean $(or $(PORT_MEAN),all)

# The check must fail at a slack limit beyond every figure, and on a copy of
# the reports that lacks a row, a path and a session record, holds a stray
# line, and beside constraints that set a clock slew limit.
flat-timing-bad:
	@$(MAKE) --no-print-directory FLAT_DIR=$(FLAT_DIR) flat-timing-run
	@rm -rf $(FLAT_DIR)/bad/timing && mkdir -p $(FLAT_DIR)/bad/timing
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py timing --reports $(FLAT_DIR) \
	  --summary $(FLAT_DIR)/bad/timing/tight_summary.rpt --min-slack 100000 --sdc $(FLAT_SDCS),\
	  $(FLAT_DIR)/bad/timing/tight.out,under.100000.ps,all)
	@cp -r $(FLAT_DIR)/timing_*_??.rpt $(FLAT_DIR)/timing_*_??_*.rpt $(FLAT_DIR)/logs $(FLAT_DIR)/bad/timing/
	@sed -i '/ hold /d' $(FLAT_DIR)/bad/timing/timing_func_ss.rpt
	@sed -i '/^Path 20 of 20$$/,$$d' $(FLAT_DIR)/bad/timing/timing_shift_ff_setup.rpt
	@echo "stray line" >> $(FLAT_DIR)/bad/timing/timing_func_ff_hold.rpt
	@rm $(FLAT_DIR)/bad/timing/logs/timing_shift_ss.time
	@echo "set_max_transition 60 -clock_path [all_clocks]" > $(FLAT_DIR)/bad/timing/clock_slew.sdc
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py timing --reports $(FLAT_DIR)/bad/timing \
	  --summary $(FLAT_DIR)/bad/timing/broken_summary.rpt --min-slack $(FLAT_MIN_SLACK) \
	  --sdc $(FLAT_SDCS) $(FLAT_DIR)/bad/timing/clock_slew.sdc,$(FLAT_DIR)/bad/timing/broken.out,\
	  missing.hold.row 19.paths unparsed.line timing_shift_ss.time:.missing clock.slew.limits.set)

# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------
clock-report-run:
	$(call flat_pair,clocks,flow/flat_clocks.tcl,func)

clock-report: clock-report-run
	$(PYTHON) flow/flat_check.py clocks --reports $(FLAT_DIR) --summary $(FLAT_DIR)/clocks_summary.rpt \
	  --max-insertion $(FLAT_MAX_INSERTION) --max-skew $(FLAT_MAX_SKEW) \
	  --max-partition-skew $(FLAT_MAX_PARTITION_SKEW) --max-lane-insertion $(FLAT_MAX_LANE_INSERTION) \
	  --max-lane-skew $(FLAT_MAX_LANE_SKEW)

# The check must fail at limits of 1 ps, and on a copy of the reports that
# lacks a partition's row and a session record and holds a stray line.
clock-report-bad:
	@$(MAKE) --no-print-directory FLAT_DIR=$(FLAT_DIR) clock-report-run
	@rm -rf $(FLAT_DIR)/bad/clocks && mkdir -p $(FLAT_DIR)/bad/clocks
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py clocks --reports $(FLAT_DIR) \
	  --summary $(FLAT_DIR)/bad/clocks/tight_summary.rpt --max-insertion 1 --max-skew 1 \
	  --max-partition-skew 1 --max-lane-insertion 1 --max-lane-skew 1,\
	  $(FLAT_DIR)/bad/clocks/tight.out,over.1.ps,all)
	@cp -r $(FLAT_DIR)/clocks_??.rpt $(FLAT_DIR)/logs $(FLAT_DIR)/bad/clocks/
	@sed -i '/^core_clk  *SS  *u_lane3 /d' $(FLAT_DIR)/bad/clocks/clocks_ss.rpt
	@echo "stray line" >> $(FLAT_DIR)/bad/clocks/clocks_ff.rpt
	@rm $(FLAT_DIR)/bad/clocks/logs/clocks_ff.time
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py clocks --reports $(FLAT_DIR)/bad/clocks \
	  --summary $(FLAT_DIR)/bad/clocks/broken_summary.rpt --max-insertion $(FLAT_MAX_INSERTION) \
	  --max-skew $(FLAT_MAX_SKEW) --max-partition-skew $(FLAT_MAX_PARTITION_SKEW) \
	  --max-lane-insertion $(FLAT_MAX_LANE_INSERTION) --max-lane-skew $(FLAT_MAX_LANE_SKEW),\
	  $(FLAT_DIR)/bad/clocks/broken.out,missing.row.core_clk.u_lane3 unparsed.line clocks_ff.time:.missing)

# --------------------------------------------------------------------------
# Lane-pin timing
# --------------------------------------------------------------------------
lane-pin-timing-run:
	$(call flat_pair,lane_pins,flow/lane_pin_timing.tcl,func)

lane-pin-timing: lane-pin-timing-run
	$(PYTHON) flow/flat_check.py lane-pins --reports $(FLAT_DIR) --summary $(FLAT_DIR)/lane_pins_summary.rpt \
	  --min-setup $(FLAT_MIN_SLACK) --min-hold $(FLAT_MIN_SLACK)

# The check must fail at a slack limit beyond every figure, and on a copy of
# the reports that lacks a lane's row and path and a session record, holds
# a stray line and starts a lane's setup path at 526 ps.
lane-pin-timing-bad:
	@$(MAKE) --no-print-directory FLAT_DIR=$(FLAT_DIR) lane-pin-timing-run
	@rm -rf $(FLAT_DIR)/bad/lane_pins && mkdir -p $(FLAT_DIR)/bad/lane_pins
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py lane-pins --reports $(FLAT_DIR) \
	  --summary $(FLAT_DIR)/bad/lane_pins/tight_summary.rpt --min-setup 100000 --min-hold 100000,\
	  $(FLAT_DIR)/bad/lane_pins/tight.out,under.100000.ps,all)
	@cp -r $(FLAT_DIR)/lane_pins_??.rpt $(FLAT_DIR)/lane_pins_??_paths.rpt $(FLAT_DIR)/logs $(FLAT_DIR)/bad/lane_pins/
	@sed -i '/^5  *SS /d' $(FLAT_DIR)/bad/lane_pins/lane_pins_ss.rpt
	@sed -i '/^Lane 2 hold$$/,/slack (/d' $(FLAT_DIR)/bad/lane_pins/lane_pins_ff_paths.rpt
	@echo "stray line" >> $(FLAT_DIR)/bad/lane_pins/lane_pins_ff.rpt
	@sed -i '/^Lane 3 setup$$/,/slack (/s/^\( *\)450\.0\( *\)450\.0 /\1526.0\2526.0 /' $(FLAT_DIR)/bad/lane_pins/lane_pins_ss_paths.rpt
	@rm $(FLAT_DIR)/bad/lane_pins/logs/lane_pins_ss.time
	$(call flat_expect_failure,$(PYTHON) flow/flat_check.py lane-pins --reports $(FLAT_DIR)/bad/lane_pins \
	  --summary $(FLAT_DIR)/bad/lane_pins/broken_summary.rpt --min-setup $(FLAT_MIN_SLACK) \
	  --min-hold $(FLAT_MIN_SLACK),$(FLAT_DIR)/bad/lane_pins/broken.out,\
	  missing.lane.5 missing.lane.2.hold.path unparsed.line lane_pins_ss.time:.missing \
	  lane.3.setup.path.has.an.input.external.delay.of.526.0)

# --------------------------------------------------------------------------
# Partition figures in the top's constraints
# --------------------------------------------------------------------------
# The top's functional constraints copy two figures of the final partition
# at SS: its lane_clk insertion at the lane capture registers, and the
# scan_en bound to its pins that its timing view calls for. Each may differ
# from the partition's by 5 ps, which moves the top's own slack on those
# paths by as much against flat timing. That is small beside the setup
# margin of flat timing at SS, and covers the rounding to whole ps and the
# few ps by which the partition's stand-in drivers differ from the top's
# clock buffers. The session must form the view's arcs to 0.5 ps, since the
# view rounds them to 0.01 ps and a wider gap means another layout.
SDC_FIGURES_TOP_SDC    := constraints/alunite_rc_func.sdc
SDC_FIGURES_VIEW        = $(FLAT_LANE_BUILD)/rc_lane_slow.lib
SDC_FIGURES_TOLERANCE  := 5
SDC_FIGURES_VIEW_MATCH := 0.5

# $(1) top constraints, $(2) summary, $(3) timing view if not the partition's
sdc_figures = $(PYTHON) flow/sdc_figures.py --sdc $(1) --report $(FLAT_DIR)/sdc_figures_ss.rpt \
                --view $(or $(3),$(SDC_FIGURES_VIEW)) --tolerance $(SDC_FIGURES_TOLERANCE) \
                --view-tolerance $(SDC_FIGURES_VIEW_MATCH) --period $(CLOCK_PERIOD) --layout $(LANE_LAYOUT) \
                --summary $(2)

# One session on the partition alone, which takes a few seconds
sdc-figures-run:
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_DIR)/sdc_figures_* $(FLAT_DIR)/logs/sdc_figures_*
	@echo "sdc_figures: SS"
	@$(call flat_session,sdc_figures_ss,flow/sdc_figures.tcl,func,SS,) || \
	  { tail -20 $(FLAT_DIR)/logs/sdc_figures_ss.log; exit 1; }

sdc-figures: sdc-figures-run
	$(call sdc_figures,$(SDC_FIGURES_TOP_SDC),$(FLAT_DIR)/sdc_figures_summary.rpt)

# The check must fail on a copy of the top's constraints with a lane_clk
# insertion of 96 ps and a scan_en bound of 600 ps, on one that lacks both
# lines, on a view whose scan_en arc against core_clk is 10 ps off, and at
# a period for which the constraints give no figures for the layout.
sdc-figures-bad:
	@$(MAKE) --no-print-directory FLAT_DIR=$(FLAT_DIR) sdc-figures-run
	@rm -rf $(FLAT_DIR)/bad/sdc_figures && mkdir -p $(FLAT_DIR)/bad/sdc_figures
	$(call flat_expect_failure,$(call sdc_figures,tests/cases/sdc_figures_bad.sdc,\
	  $(FLAT_DIR)/bad/sdc_figures/shifted_summary.rpt),$(FLAT_DIR)/bad/sdc_figures/shifted.out,\
	  lane_clk.insertion scan_en.bound.to.pins)
	@sed '/^set lane_insertion /d; /-to \$$lane_scan_en$$/d' tests/cases/sdc_figures_bad.sdc \
	  > $(FLAT_DIR)/bad/sdc_figures/missing.sdc
	$(call flat_expect_failure,$(call sdc_figures,$(FLAT_DIR)/bad/sdc_figures/missing.sdc,\
	  $(FLAT_DIR)/bad/sdc_figures/missing_summary.rpt),$(FLAT_DIR)/bad/sdc_figures/missing.out,\
	  no.line.set.lane_insertion no.line.set_max_delay.N.....-to)
	$(call flat_expect_failure,$(call sdc_figures,$(SDC_FIGURES_TOP_SDC),$(FLAT_DIR)/bad/sdc_figures/view_summary.rpt,\
	  tests/cases/sdc_figures_bad_view.lib),$(FLAT_DIR)/bad/sdc_figures/view.out,scan_en.setup.arc.against.core_clk)
	$(call flat_expect_failure,$(subst --period $(CLOCK_PERIOD),--period 800,$(call sdc_figures,$(SDC_FIGURES_TOP_SDC),\
	  $(FLAT_DIR)/bad/sdc_figures/period_summary.rpt)),$(FLAT_DIR)/bad/sdc_figures/period.out,\
	  no.figure.for.layout.$(LANE_LAYOUT).at.800.ps)
