# ==========================================================================
# reset_report.mk
# Phase run of the top testbench and its reset report
# ==========================================================================

.PHONY: reset-report reset-report-bad

# --------------------------------------------------------------------------
# Phase run (poppy)
# --------------------------------------------------------------------------
# The RTL and the testbench as the design file lists them, with the kit
# cells that the clock wrappers instantiate and the SRAM models. The cells
# run without their specify blocks, so the clocks see no cell delay.
REPORT_DIR       := $(BUILD_ROOT)/checks/reset_report
REPORT_LOG       := $(REPORT_DIR)/phase.log
REPORT_RST       := runs/reset_report$(GRADE_SUFFIX).rst
REPORT_DESIGN    := designs/alunite_rc.json
REPORT_PLUSARGS  := +test=phase +seed=1
REPORT_CASES     := tests/cases
REPORT_PAIR      := 1 4
REPORT_TITLE     := the RTL of alunite_rc
REPORT_TARGET    := make reset-report

comma            := ,

# The six-window derivative and the low-power build run their patched
# copies, with their own vectors.
ifneq ($(WINDOWS)$(LOW_POWER),)
REPORT_DESIGN    := $(GRADE_ROOT)/designs/alunite_rc.json
REPORT_CASES     := $(ECO_SOURCES)/tests/cases
REPORT_PAIR       = $(BUILD_REVISION) $(BUILD_WINDOWS)
REPORT_PLUSARGS  += +cases=$(REPORT_CASES)
REPORT_TITLE     := $(if $(WINDOWS),the RTL of the six-window derivative (revision 0x03$(comma) WINDOWS = 6),the RTL \
                    of the low-power build (revision 0x03 with its clock gates))
REPORT_TARGET    := make $(if $(WINDOWS),WINDOWS=6,LOW_POWER=1) reset-report

reset-report: eco-designs
endif
REPORT_TIMEOUT   ?= 600
REPORT_SOURCES    = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(REPORT_DESIGN)")); \
                      print(*design["files"], *design["bench"]["files"])')
REPORT_CELLS      = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
REPORT_SIMULATE   = $(SIMULATOR) -f $(REPORT_DIR)/sources.f --top alunite_rc_tb --seed 1 -nospecify \
                      --timescale 1ns/1ps --threads 4 --build-threads 4 $(REPORT_PLUSARGS)

reset-report:
	@mkdir -p $(REPORT_DIR)
	@test -n "$(REPORT_SOURCES)" || { echo "FAIL reset_report: no sources read from $(REPORT_DESIGN)"; exit 1; }
	@test -n "$(REPORT_CELLS)" || { echo "FAIL reset_report: no cell models in $(CHECK_CELLS)"; exit 1; }
	@$(call vector_check,$(REPORT_CASES),$(word 1,$(REPORT_PAIR)),$(word 2,$(REPORT_PAIR)))
	@printf '%s\n' $(REPORT_SOURCES) $(REPORT_CELLS) $(CHECK_MEMORIES) > $(REPORT_DIR)/sources.f
	@echo "reset report: phase run, $(REPORT_PLUSARGS)"
	@rm -f $(REPORT_LOG)
	@timeout $(REPORT_TIMEOUT) $(REPORT_SIMULATE) > $(REPORT_LOG) 2>&1; status=$$?; \
	  test $$status -eq 0 || { tail -20 $(REPORT_LOG); \
	    echo "FAIL reset_report: the simulation ended with status $$status, see $(REPORT_LOG)"; exit 1; }
	$(PYTHON) flow/reset_report.py --log $(REPORT_LOG) --rst $(REPORT_RST) --design '$(REPORT_TITLE)' \
	  --target '$(REPORT_TARGET)'

# The generator must reject a log with reset 7 missing and lane 5 not
# aligned in reset 12, and write no report.
REPORT_BAD_FINDINGS := 'reset 7 is missing' '19 of 20 resets recorded' 'reset 12: lane 5 not aligned' \
                       'reset 12: STATUS shows an alignment error on lane 5' \
                       'reset 12: lane 5 flags alignment error'

# It must also reject the phase log of a run whose testbench counted
# errors. That log is the phase log that make crossing-runs-bad writes, less
# its exit status line. Its list puts the kit's cell models ahead of the
# bench, which compiles the bench at 10 ps.
REPORT_ERRORS_FINDINGS := 'the testbench counted 2 errors' 'holds BENCH FAIL' 'ends without BENCH PASS'

reset-report-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@rm -f $(REPORT_DIR)/bad/reset_report.rst
	@report=$$($(PYTHON) flow/reset_report.py --log tests/cases/reset_log_bad.txt \
	  --rst $(REPORT_DIR)/bad/reset_report.rst); status=$$?; \
	  echo "$$report"; \
	  test $$status -eq 1 || { echo "reset-report-bad: exit status $$status, expected 1"; exit 1; }; \
	  test ! -e $(REPORT_DIR)/bad/reset_report.rst || { echo "reset-report-bad: a report was written"; exit 1; }; \
	  for finding in $(REPORT_BAD_FINDINGS); do \
	    echo "$$report" | grep -q "$$finding" || { echo "reset-report-bad: no finding '$$finding'"; exit 1; }; \
	  done; \
	  echo "reset-report-bad: the bad log was rejected as expected"
	@rm -f $(REPORT_DIR)/bad/reset_report_errors.rst
	@report=$$($(PYTHON) flow/reset_report.py --log tests/cases/reset_log_errors.txt \
	  --rst $(REPORT_DIR)/bad/reset_report_errors.rst); status=$$?; \
	  echo "$$report"; \
	  test $$status -eq 1 || { echo "reset-report-bad: exit status $$status, expected 1"; exit 1; }; \
	  test ! -e $(REPORT_DIR)/bad/reset_report_errors.rst || { echo "reset-report-bad: a report was written"; exit 1; }; \
	  for finding in $(REPORT_ERRORS_FINDINGS); do \
	    echo "$$report" | grep -q "$$finding" || { echo "reset-report-bad: no finding '$$finding'"; exit 1; }; \
	  done; \
	  echo "reset-report-bad: the log with testbench errors was rejected as expected"
