# ==========================================================================
# top_unit.mk
# Top unit tests on the sources of each revision
# ==========================================================================

TOP_UNIT_NAMES   := release rev2 eco2 w6 lp
TOP_UNIT_TARGETS  = $(addprefix top-unit-,$(TOP_UNIT_NAMES))

.PHONY: top-unit-revisions $(TOP_UNIT_TARGETS)

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------
# Each build runs on the patched copy that its flags make, in build/src for
# the release and build/NAME/src for the others, since every build carries
# the flag clear patch. Each run expects the revision and the window count
# of its build in the ID register.
TOP_UNIT_ROOT    ?= $(abspath $(BUILD_ROOT))/top_unit
TOP_UNIT_JOBS    ?= 2

TOP_UNIT_FLAGS_release     := GRADE=1000
TOP_UNIT_FLAGS_rev2        := REV=2
TOP_UNIT_FLAGS_eco2        := ECO=2
TOP_UNIT_FLAGS_w6          := WINDOWS=6
TOP_UNIT_FLAGS_lp          := LOW_POWER=1

TOP_UNIT_REVISION_release  := 1
TOP_UNIT_REVISION_rev2     := 2
TOP_UNIT_REVISION_eco2     := 3
TOP_UNIT_REVISION_w6       := 3
TOP_UNIT_REVISION_lp       := 3

TOP_UNIT_WINDOWS_release   := 4
TOP_UNIT_WINDOWS_rev2      := 4
TOP_UNIT_WINDOWS_eco2      := 4
TOP_UNIT_WINDOWS_w6        := 6
TOP_UNIT_WINDOWS_lp        := 4

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# Each run builds its benches with two threads, in a folder of its own. The
# copy is made with every build variable set afresh, since a make that runs
# for one build passes its own on to the make of another.
$(TOP_UNIT_TARGETS): top-unit-%:
	@mkdir -p $(TOP_UNIT_ROOT)
	@$(MAKE) --no-print-directory GRADE=1000 ECO= REV= WINDOWS= LOW_POWER= $(TOP_UNIT_FLAGS_$*) eco-sources
	@UNIT_SOURCES=$(abspath build/$(if $(filter release,$*),,$*/)src) UNIT_BUILD=$(TOP_UNIT_ROOT)/$* \
	  UNIT_REVISION=$(TOP_UNIT_REVISION_$*) UNIT_WINDOWS=$(TOP_UNIT_WINDOWS_$*) FLOW_HOME=$(FLOW_HOME) \
	  tests/unit/top/run.sh > $(TOP_UNIT_ROOT)/$*.log 2>&1; status=$$?; \
	  grep "failed, see\|NOT rejected\|changed nothing\|^no " $(TOP_UNIT_ROOT)/$*.log; \
	  echo "top unit $*, revision 0x0$(TOP_UNIT_REVISION_$*) at $(TOP_UNIT_WINDOWS_$*) windows:" \
	    "$$(tail -1 $(TOP_UNIT_ROOT)/$*.log)"; \
	  exit $$status

# Every run goes to its end even after another has failed.
top-unit-revisions:
	@$(MAKE) --no-print-directory -k -j $(TOP_UNIT_JOBS) $(TOP_UNIT_TARGETS) || \
	  { echo "top-unit-revisions: a run failed, logs in $(TOP_UNIT_ROOT)"; exit 1; }
	@echo "top-unit-revisions: every build passed its top unit tests"
