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
# The patched bench's negative_rail run passes on the patched RTL and fails
# on the released RTL, where it sees -256 at the output. The bench prints its
# verdict, which decides, since the simulator's exit status does not follow
# the bench's failures.
ECO_TEST_DIR      = $(GRADE_ROOT)/checks/eco_test
ECO_TEST_PLUSARGS = +test=negative_rail +seed=8 +cases=$(ECO_SOURCES)/tests/cases
ECO_TEST_TIMEOUT ?= 300
ECO_TEST_CELLS    = $(foreach group,INVBUF AO SEQ,$(wildcard $(CHECK_CELLS)/asap7sc7p5t_$(group)_RVT_*.v))
ECO_TEST_BENCH    = $(ECO_SOURCES)/tb/alunite_rc_scoreboard.sv $(ECO_SOURCES)/tb/alunite_rc_tb.sv
ECO_TEST_FROZEN   = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/alunite_rc.json"))["files"])')
ECO_TEST_PATCHED  = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ECO_TEST_FROZEN))

# $(1) name, $(2) RTL files
define eco_test_run
	@mkdir -p $(ECO_TEST_DIR)
	@test -n "$(ECO_TEST_CELLS)" || { echo "FAIL eco_test: no cell models in $(CHECK_CELLS)"; exit 1; }
	@printf '%s\n' $(2) $(ECO_TEST_CELLS) $(CHECK_MEMORIES) $(ECO_TEST_BENCH) > $(ECO_TEST_DIR)/$(1).f
	@rm -f $(ECO_TEST_DIR)/$(1).log
	@timeout $(ECO_TEST_TIMEOUT) $(SIMULATOR) -f $(ECO_TEST_DIR)/$(1).f --top alunite_rc_tb --seed 1 -nospecify \
	  --timescale 1ns/1ps --threads 4 --build-threads 4 $(ECO_TEST_PLUSARGS) > $(ECO_TEST_DIR)/$(1).log 2>&1; \
	  echo "exit status $$?" >> $(ECO_TEST_DIR)/$(1).log
endef

eco-test: $(ECO_READY)
	$(call eco_test_run,patched,$(ECO_TEST_PATCHED))
	@grep -q "^BENCH PASS" $(ECO_TEST_DIR)/patched.log && grep -q "^exit status 0" $(ECO_TEST_DIR)/patched.log || \
	  { tail -20 $(ECO_TEST_DIR)/patched.log; echo "FAIL eco_test: negative_rail on the patched RTL"; exit 1; }
	@echo "PASS eco_test: negative_rail passes on the patched RTL"

eco-test-bad: $(ECO_READY)
	$(call eco_test_run,released,$(ECO_TEST_FROZEN))
	@! grep -q "^BENCH PASS" $(ECO_TEST_DIR)/released.log && \
	  grep -q "carries -256" $(ECO_TEST_DIR)/released.log || \
	  { tail -20 $(ECO_TEST_DIR)/released.log; echo "FAIL eco_test: negative_rail did not reject the released RTL"; exit 1; }
	@echo "PASS eco_test: negative_rail rejects the released RTL, which gives -256"

endif
