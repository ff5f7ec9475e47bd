# ==========================================================================
# lane_unit.mk
# Lane unit tests on the sources of each revision
# ==========================================================================

LANE_UNIT_NAMES  := release rev2 eco2 w6 lp
LANE_UNIT_TARGETS = $(addprefix lane-unit-,$(LANE_UNIT_NAMES))

.PHONY: lane-unit-revisions $(LANE_UNIT_TARGETS)

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------
# The release runs on rtl/ itself, and each later revision on the patched
# copy that its flags make in build/NAME/src. Revision 0x02 is taken from
# the REV=2 copy, whose patches are those of ECO 1.
LANE_UNIT_ROOT   ?= $(abspath $(BUILD_ROOT))/lane_unit
LANE_UNIT_JOBS   ?= 4

LANE_UNIT_FLAGS_release    :=
LANE_UNIT_FLAGS_rev2       := REV=2
LANE_UNIT_FLAGS_eco2       := ECO=2
LANE_UNIT_FLAGS_w6         := WINDOWS=6
LANE_UNIT_FLAGS_lp         := LOW_POWER=1

LANE_UNIT_REVISION_release := 1
LANE_UNIT_REVISION_rev2    := 2
LANE_UNIT_REVISION_eco2    := 3
LANE_UNIT_REVISION_w6      := 3
LANE_UNIT_REVISION_lp      := 3

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# Each run builds its benches with two threads, in a folder of its own. The
# copy is made with every build variable set afresh, since a make that runs
# for one build passes its own on to the make of another.
$(LANE_UNIT_TARGETS): lane-unit-%:
	@mkdir -p $(LANE_UNIT_ROOT)
	$(if $(LANE_UNIT_FLAGS_$*),@$(MAKE) --no-print-directory GRADE=1000 ECO= REV= WINDOWS= LOW_POWER= $(LANE_UNIT_FLAGS_$*) \
	  eco-sources)
	@UNIT_SOURCES=$(if $(LANE_UNIT_FLAGS_$*),$(abspath build/$*/src),$(CURDIR)) \
	  UNIT_REVISION=$(LANE_UNIT_REVISION_$*) UNIT_BUILD=$(LANE_UNIT_ROOT)/$* \
	  tests/unit/lane/run.sh > $(LANE_UNIT_ROOT)/$*.log 2>&1; status=$$?; \
	  grep "^FAIL\|not rejected" $(LANE_UNIT_ROOT)/$*.log; \
	  echo "lane unit $*, revision 0x0$(LANE_UNIT_REVISION_$*): $$(tail -1 $(LANE_UNIT_ROOT)/$*.log)"; \
	  exit $$status

# Every run goes to its end even after another has failed.
lane-unit-revisions:
	@$(MAKE) --no-print-directory -k -j $(LANE_UNIT_JOBS) $(LANE_UNIT_TARGETS) || \
	  { echo "lane-unit-revisions: a run failed, logs in $(LANE_UNIT_ROOT)"; exit 1; }
	@echo "lane-unit-revisions: every revision passed its unit tests"
