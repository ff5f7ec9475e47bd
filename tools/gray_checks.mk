# ==========================================================================
# gray_checks.mk
# Gray bus report and final-layout checks
# ==========================================================================

.PHONY: gray-report gray-report-bad check-final check-final-bad

# --------------------------------------------------------------------------
# Inputs of both levels
# --------------------------------------------------------------------------
# These targets read the final results of both levels, whatever LEVEL is,
# and never start a stage of the flow. A missing result fails the check.
CHECK_LANE       := $(BUILD_ROOT)/rc_lane
CHECK_TOP        := $(BUILD_ROOT)/alunite_rc
CHECK_SRAMS      := fakeram_256x64 fakeram_256x128
CHECK_LEFS        = $(TECH_LEF) $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach sram,$(CHECK_SRAMS),$(LEF_DIR)/$(sram).lef)

# --------------------------------------------------------------------------
# Gray pointer buses
# --------------------------------------------------------------------------
GRAY_DIR         := $(BUILD_ROOT)/checks/gray
GRAY_CORNERS     := slow fast
GRAY_LANES       := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7
GRAY_BUS         := u_buffer.write_gray
GRAY_EXPECT      := rc_lane=$(GRAY_BUS) 'alunite_rc=$(foreach lane,$(GRAY_LANES),$(lane)/$(GRAY_BUS))'
GRAY_TITLES      := 'rc_lane=Partition rc_lane' 'alunite_rc=Flat top alunite_rc'

# The top's clock wrappers are RVT cells, so both flavors are read in every
# session. A session times one corner on two threads, and the router keeps
# its run record in the report folder. The target has no prerequisites, so
# BUILD is set for the run record alone.
gray-report: VT_FLAVORS  := L R $(GRADE_VT)
gray-report: PNR_THREADS := 2
gray-report: BUILD       := $(GRAY_DIR)

gray_libs        = $(call corner_libs,$(if $(filter slow,$(1)),SS,FF)) \
                   $(foreach sram,$(CHECK_SRAMS),$(LIB_DIR)/$(sram).lib)

# $(1) design, $(2) corner, $(3) netlists, $(4) SPEF, $(5) instances that
# take the partition's SPEF. A failed session leaves no report, which the
# check then finds missing.
define gray_session
	@echo "gray report: $(1), $(2)"
	@rm -f $(GRAY_DIR)/$(1)_$(2).rpt
	@GRAY_DESIGN=$(1) GRAY_CORNER=$(2) GRAY_LEFS='$(CHECK_LEFS)' GRAY_LIBS='$(call gray_libs,$(2))' \
	  GRAY_NETLISTS='$(3)' GRAY_SDC=constraints/$(1)_func.sdc GRAY_SPEF=$(4) GRAY_PARTITIONS='$(5)' \
	  GRAY_PARTITION_SPEF=$(CHECK_LANE)/6_final.spef GRAY_REPORT=$(GRAY_DIR)/$(1)_$(2).rpt \
	  $(call router,gray_$(1)_$(2),,flow/gray_report.tcl) > $(GRAY_DIR)/logs/gray_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(GRAY_DIR)/logs/gray_$(1)_$(2).log; rm -f $(GRAY_DIR)/$(1)_$(2).rpt; }

endef

gray-report:
	@mkdir -p $(GRAY_DIR)/logs
	$(foreach corner,$(GRAY_CORNERS),$(call gray_session,rc_lane,$(corner),$(CHECK_LANE)/6_final.v,$(CHECK_LANE)/6_final.spef,))
	$(foreach corner,$(GRAY_CORNERS),$(call gray_session,alunite_rc,$(corner),$(CHECK_LANE)/6_final.v \
	  $(CHECK_TOP)/6_final.v,$(CHECK_TOP)/6_final.spef,$(GRAY_LANES)))
	$(PYTHON) flow/gray_check.py --reports $(GRAY_DIR) --corners $(GRAY_CORNERS) --expect $(GRAY_EXPECT) \
	  --titles $(GRAY_TITLES) --rst $(GRAY_DIR)/gray_report.rst --period $(CLOCK_PERIOD)

# The check must fail on reports with a delay and a spread over the limits,
# a line it cannot read, a bit captured by another register, a bus of three
# bits, a missing bus, a report cut short and a missing corner.
GRAY_BAD_FINDINGS := 'takes [0-9.]* ps from the clock pin, over 800' 'spread over [0-9.]* ps, over 200' \
                     'is not understood' 'bit 1 is captured at u_lane3/u_buffer.read_word' \
                     'has bits \[0, 1, 3\]' 'bus u_lane7/u_buffer.write_gray is missing' 'ends early' \
                     'no report tests/cases/gray_bad/rc_lane_fast.rpt'

gray-report-bad:
	@report=$$($(PYTHON) flow/gray_check.py --reports tests/cases/gray_bad --corners $(GRAY_CORNERS) \
	  --expect $(GRAY_EXPECT) --titles $(GRAY_TITLES) --rst $(GRAY_DIR)/bad/gray_report.rst \
	  --period $(CLOCK_PERIOD)); status=$$?; \
	  echo "$$report"; test $$status -eq 1 || exit 1; \
	  for finding in $(GRAY_BAD_FINDINGS); do \
	    echo "$$report" | grep -q "$$finding" || { echo "gray-report-bad: no finding '$$finding'"; exit 1; }; \
	  done

# --------------------------------------------------------------------------
# Final layouts
# --------------------------------------------------------------------------
FINAL_DIR        := $(BUILD_ROOT)/checks/final

check-final:
	$(PYTHON) flow/check_final.py --lane-def $(CHECK_LANE)/6_final.def --top-def $(CHECK_TOP)/6_final.def \
	  --lef $(CHECK_LEFS) $(CHECK_LANE)/rc_lane.lef --report $(FINAL_DIR)/check_final.rpt

# The check must fail on a small top and partition with a utilization of
# 11%, 40% SLVT cells, a channel of 12 um and an east partition in R0.
FINAL_BAD_FINDINGS := 'FAIL  utilization' 'FAIL  channels' 'FAIL  vt' 'FAIL  mirroring'

check-final-bad:
	@report=$$($(PYTHON) flow/check_final.py --lane-def tests/cases/final_bad_rc_lane.def \
	  --top-def tests/cases/final_bad_top.def --lef $(CHECK_LEFS) tests/cases/final_bad_rc_lane.lef \
	  --report $(FINAL_DIR)/bad/check_final.rpt); status=$$?; \
	  echo "$$report"; test $$status -eq 1 || exit 1; \
	  for finding in $(FINAL_BAD_FINDINGS); do \
	    echo "$$report" | grep -q "$$finding" || { echo "check-final-bad: no finding '$$finding'"; exit 1; }; \
	  done
