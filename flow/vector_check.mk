# ==========================================================================
# vector_check.mk
# Revision and window count of the bench's vectors
# ==========================================================================

.PHONY: vector-check vector-check-bad

# --------------------------------------------------------------------------
# Build figures
# --------------------------------------------------------------------------
# Revision 0x02 is that of ECO 1 and the REV=2 base, and revision 0x03 that
# of ECO 2, the derivative and the low-power build.
BUILD_REVISION   ?= $(if $(WINDOWS)$(LOW_POWER),3,$(if $(filter 2,$(ECO)),3,$(if $(ECO)$(REV),2,1)))
BUILD_WINDOWS    ?= $(if $(WINDOWS),$(WINDOWS),4)
VECTOR_CASES      = $(if $(ECO_SOURCES),$(ECO_SOURCES)/tests/cases,tests/cases)

# The model writes workload_build.txt beside its vectors, with its revision,
# its window count and the digest of each file. Every bench run on a copy
# compares it with the build first.
# $(1) folder of the vectors, $(2) revision, $(3) window count
vector_check = $(PYTHON) flow/vector_check.py --cases $(1) --revision $(2) --windows $(3)

vector-check: $(if $(ECO_SOURCES),$(ECO_SOURCES)/ready)
	@$(call vector_check,$(VECTOR_CASES),$(BUILD_REVISION),$(BUILD_WINDOWS))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# The released vectors must pass as revision 0x01 at four windows and be
# rejected for every other pair. A copy with one output word changed and
# a copy without the side file must be rejected as well.
VECTOR_BAD_DIR    := $(BUILD_ROOT)/checks/vector_check_bad
VECTOR_BAD_PAIRS  := 2:4 3:4 3:6 1:6

vector-check-bad:
	@$(call vector_check,tests/cases,1,4) || { echo "vector-check-bad: the released vectors did not pass"; exit 1; }
	@for pair in $(VECTOR_BAD_PAIRS); do \
	  revision=$${pair%:*}; windows=$${pair#*:}; \
	  report=$$($(call vector_check,tests/cases,$$revision,$$windows)); status=$$?; \
	  echo "$$report"; \
	  test $$status -eq 1 || { echo "vector-check-bad: revision $$revision at $$windows windows passed"; exit 1; }; \
	  if [ $$revision -ne 1 ]; then \
	    echo "$$report" | grep -q "vectors of revision 0x01, the build is revision 0x0$$revision" || \
	      { echo "vector-check-bad: no revision finding for $$pair"; exit 1; }; \
	  fi; \
	  if [ $$windows -ne 4 ]; then \
	    echo "$$report" | grep -q "vectors at 4 windows, the build has $$windows" || \
	      { echo "vector-check-bad: no window finding for $$pair"; exit 1; }; \
	  fi; \
	done
	@rm -rf $(VECTOR_BAD_DIR) && mkdir -p $(VECTOR_BAD_DIR)/changed $(VECTOR_BAD_DIR)/bare
	@cp tests/cases/workload_*.hex tests/cases/workload_build.txt $(VECTOR_BAD_DIR)/changed/
	@sed -i '100y/0123456789abcdef/123456789abcdef0/' $(VECTOR_BAD_DIR)/changed/workload_out.hex
	@report=$$($(call vector_check,$(VECTOR_BAD_DIR)/changed,1,4)); status=$$?; \
	  echo "$$report"; \
	  test $$status -eq 1 && echo "$$report" | grep -q "workload_out.hex differs from the file the model wrote" || \
	    { echo "vector-check-bad: the changed output vectors were not rejected"; exit 1; }
	@cp tests/cases/workload_*.hex $(VECTOR_BAD_DIR)/bare/
	@report=$$($(call vector_check,$(VECTOR_BAD_DIR)/bare,1,4)); status=$$?; \
	  echo "$$report"; \
	  test $$status -eq 1 && echo "$$report" | grep -q "no workload_build.txt beside the vectors" || \
	    { echo "vector-check-bad: vectors without the side file were not rejected"; exit 1; }
	@echo "vector-check-bad: every wrong pair, the changed vectors and the bare folder were rejected"
