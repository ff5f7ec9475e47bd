# ==========================================================================
# eco_map_bad.mk
# Exact check of the spare mapping on broken edit lists
# ==========================================================================

.PHONY: eco-map-bad

# --------------------------------------------------------------------------
# Case
# --------------------------------------------------------------------------
# A four-bit MU register stage with two spare groups, whose patch clamps MU
# at 12 as ECO 2 does. It needs no layout, only the kit's Liberty files.
ECO_MAP_CASE     := tests/cases/eco_map_bad
ECO_MAP_DIR      := $(BUILD_ROOT)/checks/eco_map_bad
ECO_MAP_GOOD     := $(ECO_MAP_DIR)/eco_edits.tcl $(ECO_MAP_CASE)/edits_good.tcl
ECO_MAP_BROKEN   := $(ECO_MAP_CASE)/edits_wrong_net.tcl $(ECO_MAP_CASE)/edits_wrong_cell.tcl
ECO_MAP_FINDING  := eco_spares: the exact check fails for mu_delay_reg_0

# $(1) further options
eco_map = $(PYTHON) flow/eco_spares.py --base $(ECO_MAP_CASE)/base.v --patched $(ECO_MAP_CASE)/patched.v \
            --top mu_stage --registers $(ECO_MAP_CASE)/registers.txt --liberty $(SLOW_LIBS) \
            --def $(ECO_MAP_CASE)/base.def $(1)

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# The case is mapped first, and the mapping's own edit list and the
# committed one must pass the check of a given list, so that a rejection
# below comes from the broken edit and nothing else. Each broken list must
# then exit 1 with the exact check's finding on the changed register.
eco-map-bad:
	@mkdir -p $(ECO_MAP_DIR)
	@$(call eco_map,--tcl $(ECO_MAP_DIR)/eco_edits.tcl --report $(ECO_MAP_DIR)/eco_spares.rpt) || \
	  { echo "eco-map-bad: the mapping failed on the case"; exit 1; }
	@for edits in $(ECO_MAP_GOOD); do \
	  $(call eco_map,--check-edits $$edits) || { echo "eco-map-bad: the correct list $$edits was rejected"; exit 1; }; \
	done
	@for edits in $(ECO_MAP_BROKEN); do \
	  report=$$($(call eco_map,--check-edits $$edits) 2>&1); status=$$?; echo "$$report"; \
	  test $$status -eq 1 || { echo "eco-map-bad: $$edits ended with exit $$status, not 1"; exit 1; }; \
	  echo "$$report" | grep -q "^$(ECO_MAP_FINDING) " || \
	    { echo "eco-map-bad: $$edits was not rejected by the exact check"; exit 1; }; \
	done
	@echo "eco-map-bad: the exact check rejected both broken edit lists and passed the correct ones"
