# ==========================================================================
# bench_runs.mk
# Crossing runs of the top testbench in both simulators
# ==========================================================================

.PHONY: crossing-runs crossing-runs-bad

# --------------------------------------------------------------------------
# Sources of each run
# --------------------------------------------------------------------------
# The phase and drift runs move every lane clock against core_clk, so they
# exercise the elastic buffers, the lane state synchronizers and the reset
# synchronizers. Revision 0x03 runs at four windows (the ECO 2 copy), at
# six (the derivative's copy) and with the low-power build's clock gates.
# The released RTL runs too, since release 1.0 and the 1.1 GHz grade carry
# it.
CROSSING_DIR           := $(BUILD_ROOT)/checks/crossing_runs
CROSSING_DESIGN        := designs/alunite_rc.json
CROSSING_SETS          := rev01_w4 rev03_w4 rev03_w6 rev03_lp
CROSSING_ROOT_rev01_w4 := .
CROSSING_ROOT_rev03_w4 := build/eco2/src
CROSSING_ROOT_rev03_w6 := build/w6/src
CROSSING_ROOT_rev03_lp := build/lp/src
CROSSING_PAIR_rev01_w4 := 1 4
CROSSING_PAIR_rev03_w4 := 3 4
CROSSING_PAIR_rev03_w6 := 3 6
CROSSING_PAIR_rev03_lp := 3 4
CROSSING_RUNS          := phase:1 drift:7
CROSSING_TIMEOUT       ?= 300
CROSSING_RTL            = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(CROSSING_DESIGN)"))["files"])')
CROSSING_BENCH          = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(CROSSING_DESIGN)"))["bench"]["files"])')
CROSSING_CELLS          = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))

# The bench sets no timescale of its own, so it takes the last `timescale
# compiled ahead of it, and --timescale only fills in where none was seen.
# The kit's cell models set 1ns/10ps, which rounds the bench's lane phases,
# phase steps and drift periods to 10 ps. The RTL and the bench therefore
# go ahead of the cell models in every list, and the list is checked for it.
# $(1) set, $(2) source root
crossing_list = printf '%s\n' $(addprefix $(2)/,$(CROSSING_RTL) $(CROSSING_BENCH)) $(CROSSING_CELLS) \
                  $(CHECK_MEMORIES) > $(CROSSING_DIR)/$(1).f

# --------------------------------------------------------------------------
# Checks of a list and of the logs
# --------------------------------------------------------------------------
# $(1) list
define crossing_order
bench=$$(grep -n -m1 '/$(notdir $(firstword $(CROSSING_BENCH)))$$' $(1) | cut -d: -f1); \
test -n "$$bench" || { echo "FAIL crossing_runs: $(1) holds no bench"; exit 1; }; \
for file in $$(head -n $$((bench - 1)) $(1)); do \
  test -f $$file || { echo "FAIL crossing_runs: $$file of $(1) is missing"; exit 1; }; \
  ! grep -q '^[[:space:]]*`timescale' $$file || \
    { echo "FAIL crossing_runs: $$file sets a timescale ahead of the bench in $(1)"; exit 1; }; \
done
endef

# $(1) logs, named set_simulator_test. The bench's own verdict decides,
# because the simulator exits with 0 whatever the bench counted. A missing
# log, summary line or exit status fails as well.
define crossing_judge
failed=0; \
for log in $(1); do \
  name=$$(basename $$log .log); test_name=$${name##*_}; \
  summary=$$(grep "^test $$test_name: " $$log 2>/dev/null | tail -1); \
  if test ! -f $$log; then \
    echo "FAIL crossing_runs: $$name: no log $$log"; \
    failed=$$((failed + 1)); \
  elif grep -q "^test $$test_name: [1-9][0-9]* words checked, 0 errors\$$" $$log && \
     grep -qx "BENCH PASS" $$log && ! grep -qx "BENCH FAIL" $$log && grep -qx "exit status 0" $$log; then \
    echo "PASS crossing_runs: $$name: $$summary"; \
  else \
    echo "FAIL crossing_runs: $$name: $${summary:-no summary line}, $$(grep -x 'exit status [0-9]*' $$log || echo 'no exit status')"; \
    grep "^ERROR" $$log 2>/dev/null | head -3 | sed 's/^/  /'; \
    failed=$$((failed + 1)); \
  fi; \
done; \
test $$failed -eq 0 || { echo "FAIL crossing_runs: $$failed of $(words $(1)) runs did not pass"; exit 1; }
endef

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# $(1) set, $(2) list, $(3) folder of the logs. The two tests of a
# simulator run side by side.
define crossing_event
	@for run in $(CROSSING_RUNS); do \
	  test_name=$${run%:*}; seed=$${run#*:}; log=$(3)/$(1)_event_$$test_name.log; \
	  { timeout $(CROSSING_TIMEOUT) $(SIMULATOR) -f $(2) --top alunite_rc_tb --seed 1 -nospecify \
	      --timescale 1ns/1ps --threads 4 --build-threads 4 +test=$$test_name +seed=$$seed \
	      +cases=$(CROSSING_ROOT_$(1))/tests/cases > $$log 2>&1; echo "exit status $$?" >> $$log; } & \
	done; wait
endef

define crossing_verilator
	@rm -rf $(CROSSING_DIR)/$(1)_verilator
	@timeout $(CROSSING_TIMEOUT) poppy verilate --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
	  --top-module alunite_rc_tb -f $(2) -Mdir $(CROSSING_DIR)/$(1)_verilator -o bench \
	  > $(CROSSING_DIR)/$(1)_verilator_build.log 2>&1 || \
	  { tail -20 $(CROSSING_DIR)/$(1)_verilator_build.log; echo "FAIL crossing_runs: $(1) did not build"; exit 1; }
	@for run in $(CROSSING_RUNS); do \
	  test_name=$${run%:*}; seed=$${run#*:}; log=$(CROSSING_DIR)/$(1)_verilator_$$test_name.log; \
	  { timeout $(CROSSING_TIMEOUT) $(CROSSING_DIR)/$(1)_verilator/bench +test=$$test_name +seed=$$seed \
	      +cases=$(CROSSING_ROOT_$(1))/tests/cases > $$log 2>&1; echo "exit status $$?" >> $$log; } & \
	done; wait
endef

define crossing_set
	@echo "crossing runs: $(1) from $(CROSSING_ROOT_$(1))"
	@$(call vector_check,$(CROSSING_ROOT_$(1))/tests/cases,$(word 1,$(CROSSING_PAIR_$(1))),$(word 2,$(CROSSING_PAIR_$(1))))
	@$(call crossing_list,$(1),$(CROSSING_ROOT_$(1)))
	@$(call crossing_order,$(CROSSING_DIR)/$(1).f)
	$(call crossing_event,$(1),$(CROSSING_DIR)/$(1).f,$(CROSSING_DIR))
	$(call crossing_verilator,$(1),$(CROSSING_DIR)/$(1).f)

endef

# The patched copies come from their own builds' eco-sources, whatever
# build this make call names. Every log is named in the judgement, so a run
# that left none fails.
CROSSING_LOGS = $(foreach set,$(CROSSING_SETS),$(foreach simulator,event verilator,\
                  $(foreach run,$(CROSSING_RUNS),$(CROSSING_DIR)/$(set)_$(simulator)_$(firstword $(subst :, ,$(run))).log)))

crossing-runs:
	@$(MAKE) --no-print-directory GRADE=1000 ECO=2 REV= WINDOWS= LOW_POWER= eco-sources
	@$(MAKE) --no-print-directory GRADE=1000 ECO= REV= WINDOWS=6 LOW_POWER= eco-sources
	@$(MAKE) --no-print-directory GRADE=1000 ECO= REV= WINDOWS= LOW_POWER=1 eco-sources
	@test -n "$(CROSSING_RTL)" -a -n "$(CROSSING_BENCH)" || \
	  { echo "FAIL crossing_runs: no sources read from $(CROSSING_DESIGN)"; exit 1; }
	@test -n "$(CROSSING_CELLS)" || { echo "FAIL crossing_runs: no cell models in $(CHECK_CELLS)"; exit 1; }
	@mkdir -p $(CROSSING_DIR)
	@rm -f $(CROSSING_DIR)/*.log
	$(foreach set,$(CROSSING_SETS),$(call crossing_set,$(set)))
	@$(call crossing_judge,$(CROSSING_LOGS))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# The released RTL's list with the cell models ahead of the bench, the order
# in which the phase and drift runs failed. The order check must name a
# cell model, and the judge must reject both runs for their errors.
CROSSING_BAD_DIR  := $(CROSSING_DIR)/bad
CROSSING_BAD_LIST := $(CROSSING_BAD_DIR)/rev01_w4.f
CROSSING_BAD_LOGS  = $(foreach run,$(CROSSING_RUNS),$(CROSSING_BAD_DIR)/rev01_w4_event_$(firstword $(subst :, ,$(run))).log)

crossing-runs-bad:
	@test -n "$(CROSSING_CELLS)" || { echo "FAIL crossing_runs: no cell models in $(CHECK_CELLS)"; exit 1; }
	@mkdir -p $(CROSSING_BAD_DIR)
	@rm -f $(CROSSING_BAD_DIR)/*.log
	@$(call vector_check,tests/cases,1,4)
	@printf '%s\n' $(CROSSING_RTL) $(CROSSING_CELLS) $(CHECK_MEMORIES) $(CROSSING_BENCH) > $(CROSSING_BAD_LIST)
	@report=$$($(call crossing_order,$(CROSSING_BAD_LIST))); status=$$?; \
	  echo "$$report"; \
	  test $$status -ne 0 || { echo "crossing-runs-bad: the order check passed the list"; exit 1; }; \
	  echo "$$report" | grep -q "asap7sc7p5t_.* sets a timescale ahead of the bench" || \
	    { echo "crossing-runs-bad: the order check did not name a cell model"; exit 1; }
	$(call crossing_event,rev01_w4,$(CROSSING_BAD_LIST),$(CROSSING_BAD_DIR))
	@report=$$($(call crossing_judge,$(CROSSING_BAD_LOGS))); status=$$?; \
	  echo "$$report"; \
	  test $$status -ne 0 || { echo "crossing-runs-bad: the judge passed the runs"; exit 1; }; \
	  for log in $(CROSSING_BAD_LOGS); do \
	    name=$$(basename $$log .log); \
	    echo "$$report" | grep -q "^FAIL crossing_runs: $$name: test .* [1-9][0-9]* errors" || \
	      { echo "crossing-runs-bad: $$name was not rejected for its errors"; exit 1; }; \
	  done; \
	  echo "crossing-runs-bad: the list and both runs were rejected as expected"
