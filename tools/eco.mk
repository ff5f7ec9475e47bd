# ==========================================================================
# eco.mk
# eqcheck runs of the ECO builds
# ==========================================================================

ifneq ($(ECO),)

# --------------------------------------------------------------------------
# Changed registers
# --------------------------------------------------------------------------
# eqcheck compares the patched synthesis with the release's, register by
# register, and its differences name the registers whose cones the ECO
# takes. The proof of the result against the patched RTL follows the stage.
ECO_POINTS_DIR    = $(realpath $(BUILD))/eco_points
ECO_RELEASE_SYNTH = $(RELEASE_ROOT)/$(LEVEL)/1_synth.v

define ECO_POINTS_RECIPE
	@rm -rf $(ECO_POINTS_DIR) && mkdir -p $(ECO_POINTS_DIR)/in
	@cp $(BUILD)/1_synth.v $(ECO_POINTS_DIR)/in/patched.v
	@cp $(ECO_RELEASE_SYNTH) $(ECO_POINTS_DIR)/in/release.v
	@cd $(ECO_POINTS_DIR) && eqcheck in/patched.v in/release.v --top $(DESIGN) --paired \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) $(foreach clock,$(CLOCK_PORTS),--clock $(clock)) \
	  --const scan_en=0 --report report.json --log eqcheck.log --threads $(PNR_THREADS) --wall 900 \
	  > run.log 2>&1; status=$$?; test $$status -le 1 || { tail -20 run.log; exit 1; }
	@$(PYTHON) tools/hooks/eco_points.py $(ECO_POINTS_DIR)/report.json --out $(BUILD)/eco_registers.txt
endef

# --------------------------------------------------------------------------
# Directed test of the ECO (poppy)
# --------------------------------------------------------------------------
# The patched bench's directed run passes on the patched RTL and fails on
# the RTL that the ECO starts from: ECO 1's negative_rail sees -256 at the
# output of revision 0x01, and ECO 2's step_clamp sees taps and an ID that
# differ on revision 0x02. The bench prints its verdict, which decides,
# since the simulator's exit status does not follow the bench's failures.
ECO_TEST_DIR      = $(GRADE_ROOT)/checks/eco_test
ECO_TEST_NAME     = $(if $(filter 2,$(ECO)),step_clamp,negative_rail)
ECO_TEST_SEED     = $(if $(filter 2,$(ECO)),9,8)
ECO_TEST_PLUSARGS = +test=$(ECO_TEST_NAME) +seed=$(ECO_TEST_SEED) +cases=$(ECO_SOURCES)/tests/cases
ECO_TEST_TIMEOUT ?= 300
ECO_TEST_CELLS    = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
ECO_TEST_BENCH    = $(ECO_SOURCES)/tb/alunite_rc_scoreboard.sv $(ECO_SOURCES)/tb/alunite_rc_tb.sv
ECO_TEST_FROZEN   = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/alunite_rc.json"))["files"])')
ECO_TEST_PATCHED  = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ECO_TEST_FROZEN))

# The RTL that the ECO starts from, and what the run must report on it
ifeq ($(ECO),2)
ECO_TEST_START    = $(patsubst rtl/%,$(RELEASE_ROOT)/src/rtl/%,$(ECO_TEST_FROZEN))
ECO_TEST_MISS     = test step_clamp: [0-9]* words checked, [1-9][0-9]* errors
ECO_START_READY   = $(RELEASE_ROOT)/src/ready

$(ECO_START_READY): FORCE
	@$(MAKE) --no-print-directory ECO= $(RELEASE_FLAGS) eco-sources
else
ECO_TEST_START    = $(ECO_TEST_FROZEN)
ECO_TEST_MISS     = carries -256
ECO_START_READY   =
endif

# The copy is named by its ready file, since flow/eco.mk, which sets
# ECO_READY, is read after this file. The bench sets no timescale, so it
# goes ahead of the cell models, whose 1ns/10ps would round its delays, and
# the list is checked for it. The vectors are those of the patched bench,
# so they are held to the ECO's own revision on either RTL.
# $(1) name, $(2) RTL files
define eco_test_run
	@mkdir -p $(ECO_TEST_DIR)
	@test -n "$(ECO_TEST_CELLS)" || { echo "FAIL eco_test: no cell models in $(CHECK_CELLS)"; exit 1; }
	@$(call vector_check,$(ECO_SOURCES)/tests/cases,$(BUILD_REVISION),$(BUILD_WINDOWS))
	@printf '%s\n' $(2) $(ECO_TEST_BENCH) $(ECO_TEST_CELLS) $(CHECK_MEMORIES) > $(ECO_TEST_DIR)/$(1).f
	@$(call crossing_order,$(ECO_TEST_DIR)/$(1).f)
	@rm -f $(ECO_TEST_DIR)/$(1).log
	@timeout $(ECO_TEST_TIMEOUT) $(SIMULATOR) -f $(ECO_TEST_DIR)/$(1).f --top alunite_rc_tb --seed 1 -nospecify \
	  --timescale 1ns/1ps --threads 4 --build-threads 4 $(ECO_TEST_PLUSARGS) > $(ECO_TEST_DIR)/$(1).log 2>&1; \
	  echo "exit status $$?" >> $(ECO_TEST_DIR)/$(1).log
endef

eco-test: $(ECO_SOURCES)/ready
	$(call eco_test_run,patched,$(ECO_TEST_PATCHED))
	@grep -q "^BENCH PASS" $(ECO_TEST_DIR)/patched.log && grep -q "^exit status 0" $(ECO_TEST_DIR)/patched.log || \
	  { tail -20 $(ECO_TEST_DIR)/patched.log; echo "FAIL eco_test: $(ECO_TEST_NAME) on the patched RTL"; exit 1; }
	@echo "PASS eco_test: $(ECO_TEST_NAME) passes on the patched RTL"

eco-test-bad: $(ECO_SOURCES)/ready $(ECO_START_READY)
	$(call eco_test_run,start,$(ECO_TEST_START))
	@! grep -q "^BENCH PASS" $(ECO_TEST_DIR)/start.log && \
	  grep -q "$(ECO_TEST_MISS)" $(ECO_TEST_DIR)/start.log || \
	  { tail -20 $(ECO_TEST_DIR)/start.log; echo "FAIL eco_test: $(ECO_TEST_NAME) did not reject the RTL the ECO starts from"; exit 1; }
	@echo "PASS eco_test: $(ECO_TEST_NAME) rejects the RTL the ECO starts from ($(ECO_TEST_MISS))"

endif

# --------------------------------------------------------------------------
# Directed tests of both ECOs
# --------------------------------------------------------------------------
# Each ECO's make gets its own flags with every other build variable
# cleared, since a make for one build passes its own on to the next. Both
# tests of both ECOs run to their end, one simulation at a time.
ECO_RERUN_BUILDS := ECO=1 ECO=2

.PHONY: eco-tests-rerun

eco-tests-rerun:
	@missed=""; \
	for build in $(ECO_RERUN_BUILDS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k -j1 GRADE=1000 ECO= REV= WINDOWS= LOW_POWER= $$build eco-test eco-test-bad \
	    && result=passed || { result=failed; missed="$$missed $$build"; }; \
	  echo "eco-tests-rerun: $$build $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$missed" || { echo "eco-tests-rerun: missed at$$missed"; exit 1; }; \
	echo "eco-tests-rerun: both ECOs' directed tests pass on the patched RTL and reject the RTL they start from"
