# ==========================================================================
# shift_proof.mk
# Proof of the partition's shift-mode false paths
# ==========================================================================

.PHONY: shift-proof shift-proof-bad

# --------------------------------------------------------------------------
# Inputs and outputs
# --------------------------------------------------------------------------
YOSYS                ?= yosys
SHIFT_PROOF_NETLIST  ?= $(BUILD_ROOT)/rc_lane/6_final.v
SHIFT_PROOF_DIR      := $(BUILD_ROOT)/checks/shift_proof
SHIFT_PROOF_TIMEOUT  ?= 60

# The cells of every threshold voltage are read, so that the netlist of
# either grade finds its own.
shift-proof shift-proof-bad: VT_FLAVORS := L R SL

# $(1) netlist, $(2) output folder, $(3) further options
shift_proof = $(PYTHON) flow/shift_proof.py --netlist $(1) --libs $(SLOW_LIBS) --yosys $(YOSYS) \
                --timeout $(SHIFT_PROOF_TIMEOUT) --out $(2) $(3)

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
shift-proof:
	@$(call shift_proof,$(SHIFT_PROOF_NETLIST),$(SHIFT_PROOF_DIR))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# A copy of the netlist with one read word register's scan enable tied low
# and one scanned register fed from a pointer stage must fail on both, by
# name.
SHIFT_PROOF_CASE     := tests/cases/shift_proof_bad.txt
SHIFT_PROOF_FINDINGS := 'FAIL shift_proof read_word: u_buffer.read_word\[5\] does not load' \
                        'FAIL shift_proof pointer_sync: u_buffer.overflow depends'

shift-proof-bad:
	@report=$$($(call shift_proof,$(SHIFT_PROOF_NETLIST),$(SHIFT_PROOF_DIR)/bad,--case $(SHIFT_PROOF_CASE)) 2>&1); \
	  status=$$?; echo "$$report"; \
	  test $$status -ne 0 || { echo "shift-proof-bad: the proof did not fail"; exit 1; }; \
	  for finding in $(SHIFT_PROOF_FINDINGS); do \
	    echo "$$report" | grep -q "^$$finding" || { echo "shift-proof-bad: no finding '$$finding'"; exit 1; }; \
	  done; \
	  echo "shift-proof-bad: the proof failed as it must"
