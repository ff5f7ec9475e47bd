# ==========================================================================
# scan_checks.mk
# Scan flush and reset simulations of both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Simulator (poppy)
# --------------------------------------------------------------------------
# The scripts fill in {files}, {top} and {args}. Netlists run from X on the
# kit's cell models without their specify blocks; four states are the
# default. At most four threads run.
CHECK_SIMULATE            := poppy sim -f {files} --top {top} --seed 1 -nospecify --timescale 1ns/1ps \
                               --threads 4 --build-threads 4 {args}
CHECK_CELLS                = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MEMORIES            := sim/fakeram_256x64.sv sim/fakeram_256x128.sv

# --------------------------------------------------------------------------
# Scan flush
# --------------------------------------------------------------------------
SCAN_CHECK_DIR            := $(BUILD_ROOT)/checks/scan
SCAN_PARTITION            := $(BUILD_ROOT)/rc_lane/6_final.v
SCAN_TIMEOUT              ?= 1800
SCAN_BENCH_rc_lane        := scan_lane_tb
SCAN_BENCH_alunite_rc     := scan_top_tb
SCAN_MEMORIES_rc_lane     :=
SCAN_MEMORIES_alunite_rc  := $(CHECK_MEMORIES)

# $(1) level, $(2) output folder, $(3) further options
scan_flush = $(PYTHON) flow/scan_flush.py --level $(1) --netlist $(BUILD_ROOT)/$(1)/6_final.v \
               --partition $(SCAN_PARTITION) --cells $(CHECK_CELLS) --memories $(SCAN_MEMORIES_$(1)) \
               --testbench tests/scan/scan_stream.sv tests/scan/$(SCAN_BENCH_$(1)).sv \
               --bench-top $(SCAN_BENCH_$(1)) --simulate '$(CHECK_SIMULATE)' \
               --timeout $(SCAN_TIMEOUT) --out $(2) $(3)

SCAN_CASES                := $(sort $(wildcard tests/cases/scan_*.txt))

.PHONY: scan-flush scan-flush-bad

scan-flush:
	@test -n "$(SCAN_BENCH_$(LEVEL))" || { echo "FAIL scan_flush: no scan bench for LEVEL=$(LEVEL)"; exit 1; }
	$(call scan_flush,$(LEVEL),$(SCAN_CHECK_DIR)/$(LEVEL))

# Each faulty copy of the partition netlist must fail on the chains or the
# registers that its case names.
scan-flush-bad:
	@test -n "$(SCAN_CASES)" || { echo "FAIL scan_flush: no scan cases in tests/cases"; exit 1; }
	@mkdir -p $(SCAN_CHECK_DIR)
	@status=0; for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  $(call scan_flush,rc_lane,$(SCAN_CHECK_DIR)/$$name,--case $$case --expect-fail) \
	    > $(SCAN_CHECK_DIR)/$$name.log 2>&1; \
	  result=$$?; grep -E "^(FAIL|PASS|bad input)" $(SCAN_CHECK_DIR)/$$name.log; \
	  test $$result -eq 0 || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Reset from X
# --------------------------------------------------------------------------
# The RTL runs with the kit cells that its clock wrappers instantiate. A
# single reset from X leaves the netlist's cfg_clk toggle register unknown,
# since the gates cannot clear it on the unknown state that the RTL clears
# it on. The second netlist view therefore resets twice and judges the
# second reset, which starts from a running design.
RESET_CHECK_DIR           := $(BUILD_ROOT)/checks/reset
RESET_TIMEOUT             ?= 600
RESET_VIEWS               ?= rtl netlist netlist_second_reset
RESET_RTL                 := $(patsubst rtl/%,$(RTL_DIR)/%,rtl/alunite_pkg.sv \
                             $(filter-out rtl/alunite_pkg.sv,$(sort $(wildcard rtl/*.sv))))
RESET_RTL_CELLS            = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
RESET_NETLISTS            := $(BUILD_ROOT)/rc_lane/6_final.v $(BUILD_ROOT)/alunite_rc/6_final.v

# Options of each view
RESET_OPTIONS_rtl                  = --sources $(RESET_RTL) $(RESET_RTL_CELLS) $(CHECK_MEMORIES)
RESET_OPTIONS_netlist              = --sources $(RESET_NETLISTS) $(CHECK_MEMORIES) --cells $(CHECK_CELLS)
RESET_OPTIONS_netlist_second_reset = $(RESET_OPTIONS_netlist) --resets 2

# $(1) view, $(2) output folder, $(3) further options
reset_x = $(PYTHON) flow/reset_x.py --view $(1) $(RESET_OPTIONS_$(1)) \
            --testbench tests/reset/reset_x_tb.sv --bench-top reset_x_tb \
            --simulate '$(CHECK_SIMULATE)' --timeout $(RESET_TIMEOUT) --out $(2) $(3)

RESET_CASES               := $(sort $(wildcard tests/cases/reset_*.patch))

.PHONY: reset-x reset-x-bad

reset-x:
	@mkdir -p $(RESET_CHECK_DIR)
	@status=0; \
	$(foreach view,$(RESET_VIEWS),\
	  $(if $(RESET_OPTIONS_$(view)),\
	    $(call reset_x,$(view),$(RESET_CHECK_DIR)/$(view)) > $(RESET_CHECK_DIR)/$(view).log 2>&1 || status=1;,\
	    echo "FAIL reset_x: no view $(view)" > $(RESET_CHECK_DIR)/$(view).log; status=1;) \
	  tail -1 $(RESET_CHECK_DIR)/$(view).log;) \
	cat $(foreach view,$(RESET_VIEWS),$(RESET_CHECK_DIR)/$(view).log) | grep "^\(PASS\|FAIL\)" \
	  > $(RESET_CHECK_DIR)/reset_x.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS reset_x: $(RESET_VIEWS)"; else echo "FAIL reset_x: see $(RESET_CHECK_DIR)"; fi \
	  | tee -a $(RESET_CHECK_DIR)/reset_x.rpt; exit $$status

# Each patch of tests/cases breaks one file of the released RTL, which must
# fail on the output that the patch names.
reset-x-bad: private RESET_RTL := $(filter rtl/%,$(patsubst $(RTL_DIR)/%,rtl/%,$(RESET_RTL)))
reset-x-bad:
	@mkdir -p $(RESET_CHECK_DIR)
	@test -n "$(RESET_CASES)" || { echo "FAIL reset_x: no reset cases in tests/cases"; exit 1; }
	@status=0; for case in $(RESET_CASES); do \
	  name=$$(basename $$case .patch); \
	  $(call reset_x,rtl,$(RESET_CHECK_DIR)/$$name,--case $$case --expect-fail) \
	    > $(RESET_CHECK_DIR)/$$name.log 2>&1 || status=1; \
	  grep -E "^(FAIL|PASS|bad input)" $(RESET_CHECK_DIR)/$$name.log; \
	done; exit $$status
