# ==========================================================================
# windows_test.mk
# Directed test of the upper windows of the derivative
# ==========================================================================

.PHONY: windows-test windows-test-bad

ifeq ($(WINDOWS),6)

# --------------------------------------------------------------------------
# Directed test of windows 4 and 5 (poppy)
# --------------------------------------------------------------------------
# The patched bench's upper_windows run passes on the derivative's RTL and
# fails on a copy whose window 5 taps are held at zero, where every tap of
# window 5 reads back unlike the scoreboard. The bench prints its verdict,
# which decides, since the simulator's exit status does not follow the
# bench's failures. The sources' stamp file is named by its path, because
# flow/eco.mk, which sets ECO_READY, is read after this file.
WINDOWS_TEST_DIR      = $(GRADE_ROOT)/checks/windows_test
WINDOWS_TEST_READY    = $(ECO_SOURCES)/ready
WINDOWS_TEST_PLUSARGS = +test=upper_windows +seed=10 +cases=$(ECO_SOURCES)/tests/cases
WINDOWS_TEST_TIMEOUT ?= 300
WINDOWS_TEST_CELLS    = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
WINDOWS_TEST_BENCH    = $(ECO_SOURCES)/tb/alunite_rc_scoreboard.sv $(ECO_SOURCES)/tb/alunite_rc_tb.sv
WINDOWS_TEST_FILES    = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/alunite_rc.json"))["files"])')
WINDOWS_TEST_HELD     = $(WINDOWS_TEST_DIR)/held
WINDOWS_TEST_PATCH    = tests/cases/w6_window5_held.patch
WINDOWS_TEST_MISS     = window 5: [0-9]* of 64 tap reads differ from the scoreboard
WINDOWS_TEST_COUNT    = ^test upper_windows: [0-9]* words checked, [1-9][0-9]* errors

# The bench goes ahead of the cell models, whose timescale would round its
# delays to 10 ps.
# $(1) name, $(2) folder that holds the rtl/ to run
define windows_test_run
	@mkdir -p $(WINDOWS_TEST_DIR)
	@test -n "$(WINDOWS_TEST_CELLS)" || { echo "FAIL windows_test: no cell models in $(CHECK_CELLS)"; exit 1; }
	@test -n "$(WINDOWS_TEST_FILES)" || { echo "FAIL windows_test: no RTL files in designs/alunite_rc.json"; exit 1; }
	@$(call vector_check,$(ECO_SOURCES)/tests/cases,$(BUILD_REVISION),$(BUILD_WINDOWS))
	@printf '%s\n' $(patsubst rtl/%,$(2)/rtl/%,$(WINDOWS_TEST_FILES)) $(WINDOWS_TEST_BENCH) $(WINDOWS_TEST_CELLS) \
	  $(CHECK_MEMORIES) > $(WINDOWS_TEST_DIR)/$(1).f
	@rm -f $(WINDOWS_TEST_DIR)/$(1).log
	@timeout $(WINDOWS_TEST_TIMEOUT) $(SIMULATOR) -f $(WINDOWS_TEST_DIR)/$(1).f --top alunite_rc_tb --seed 1 \
	  -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 $(WINDOWS_TEST_PLUSARGS) \
	  > $(WINDOWS_TEST_DIR)/$(1).log 2>&1; echo "exit status $$?" >> $(WINDOWS_TEST_DIR)/$(1).log
endef

windows-test: $(WINDOWS_TEST_READY)
	$(call windows_test_run,derivative,$(ECO_SOURCES))
	@grep -q "^BENCH PASS" $(WINDOWS_TEST_DIR)/derivative.log && \
	  grep -q "^exit status 0" $(WINDOWS_TEST_DIR)/derivative.log || \
	  { tail -20 $(WINDOWS_TEST_DIR)/derivative.log; \
	    echo "FAIL windows_test: upper_windows on the derivative's RTL"; exit 1; }
	@grep "^FIGURE upper_windows_" $(WINDOWS_TEST_DIR)/derivative.log
	@echo "PASS windows_test: upper_windows passes on the derivative's RTL"

# The held copy is the derivative's RTL with the patch applied, in the
# check's own folder.
windows-test-bad: $(WINDOWS_TEST_READY)
	@rm -rf $(WINDOWS_TEST_HELD) && mkdir -p $(WINDOWS_TEST_HELD)
	@cp -r $(ECO_SOURCES)/rtl $(WINDOWS_TEST_HELD)/
	@patch -p1 --no-backup-if-mismatch -s -d $(WINDOWS_TEST_HELD) < $(WINDOWS_TEST_PATCH) || \
	  { echo "FAIL windows_test: $(WINDOWS_TEST_PATCH) does not apply"; exit 1; }
	$(call windows_test_run,held,$(WINDOWS_TEST_HELD))
	@! grep -q "^BENCH PASS" $(WINDOWS_TEST_DIR)/held.log && \
	  grep -q "$(WINDOWS_TEST_COUNT)" $(WINDOWS_TEST_DIR)/held.log && \
	  grep -q "$(WINDOWS_TEST_MISS)" $(WINDOWS_TEST_DIR)/held.log || \
	  { tail -20 $(WINDOWS_TEST_DIR)/held.log; \
	    echo "FAIL windows_test: upper_windows did not reject window 5 held at zero"; exit 1; }
	@echo "PASS windows_test: upper_windows rejects window 5 held at zero ($(WINDOWS_TEST_MISS))"

else

windows-test windows-test-bad:
	@echo "FAIL windows_test: $@ runs on the six-window derivative only, with WINDOWS=6"; exit 1

endif
