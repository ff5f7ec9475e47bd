# ==========================================================================
# flag_clear.mk
# Directed test of the lane flag clear (poppy)
# ==========================================================================

.PHONY: flag-clear-test flag-clear-test-bad

# The patched bench's flag_clear run passes on the build's RTL and fails on
# the copy of its RTL from before eco/flag_clear/, where a W1C completing at
# the edge before the first read that shows a marker error clears the flag.
# The bench prints its verdict, which decides.
FLAG_TEST_DIR      = $(GRADE_ROOT)/checks/flag_clear_test
FLAG_TEST_PLUSARGS = +test=flag_clear +seed=12 +cases=$(ECO_SOURCES)/tests/cases
FLAG_TEST_TIMEOUT ?= 300
FLAG_TEST_MISS     = cleared a marker error flag that a read there returns as 0
FLAG_TEST_CELLS    = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
FLAG_TEST_BENCH    = $(ECO_SOURCES)/tb/alunite_rc_scoreboard.sv $(ECO_SOURCES)/tb/alunite_rc_tb.sv
FLAG_TEST_FILES    = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/alunite_rc.json"))["files"])')

# $(1) name, $(2) RTL folder of the copy
define flag_test_run
	@mkdir -p $(FLAG_TEST_DIR)
	@test -n "$(FLAG_TEST_CELLS)" || { echo "FAIL flag_clear_test: no cell models in $(CHECK_CELLS)"; exit 1; }
	@$(call vector_check,$(ECO_SOURCES)/tests/cases,$(BUILD_REVISION),$(BUILD_WINDOWS))
	@printf '%s\n' $(patsubst rtl/%,$(2)/%,$(FLAG_TEST_FILES)) $(FLAG_TEST_BENCH) $(FLAG_TEST_CELLS) \
	  $(CHECK_MEMORIES) > $(FLAG_TEST_DIR)/$(1).f
	@$(call crossing_order,$(FLAG_TEST_DIR)/$(1).f)
	@rm -f $(FLAG_TEST_DIR)/$(1).log
	@timeout $(FLAG_TEST_TIMEOUT) $(SIMULATOR) -f $(FLAG_TEST_DIR)/$(1).f --top alunite_rc_tb --seed 1 -nospecify \
	  --timescale 1ns/1ps --threads 4 --build-threads 4 $(FLAG_TEST_PLUSARGS) > $(FLAG_TEST_DIR)/$(1).log 2>&1; \
	  echo "exit status $$?" >> $(FLAG_TEST_DIR)/$(1).log
endef

flag-clear-test: $(ECO_SOURCES)/ready
	$(call flag_test_run,fixed,$(ECO_SOURCES)/rtl)
	@grep -q "^BENCH PASS" $(FLAG_TEST_DIR)/fixed.log && grep -q "^exit status 0" $(FLAG_TEST_DIR)/fixed.log || \
	  { tail -20 $(FLAG_TEST_DIR)/fixed.log; echo "FAIL flag_clear_test: flag_clear on the build's RTL"; exit 1; }
	@echo "PASS flag_clear_test: flag_clear passes on the build's RTL"

flag-clear-test-bad: $(ECO_SOURCES)/ready
	$(call flag_test_run,unfixed,$(ECO_SOURCES)/unfixed_rtl)
	@! grep -q "^BENCH PASS" $(FLAG_TEST_DIR)/unfixed.log && \
	  grep -q "$(FLAG_TEST_MISS)" $(FLAG_TEST_DIR)/unfixed.log || \
	  { tail -20 $(FLAG_TEST_DIR)/unfixed.log; echo "FAIL flag_clear_test: flag_clear did not reject the RTL without the flag clear patch"; exit 1; }
	@echo "PASS flag_clear_test: flag_clear rejects the RTL without the flag clear patch ($(FLAG_TEST_MISS))"
