# ==========================================================================
# cell_account.mk
# Account of the cells that the layout flow adds
# ==========================================================================

.PHONY: cell-account cell-account-bad

# --------------------------------------------------------------------------
# Inputs and outputs
# --------------------------------------------------------------------------
# The databases are read where BUILD_ROOT puts them, which may be a signed-off
# copy that is never written. The account, the dumps and the router's run
# records go to build/LEVEL whatever BUILD_ROOT is. Neither target builds or
# stamps a stage, so a missing database fails the account.
CELL_ACCOUNT_DB     := $(BUILD)
CELL_ACCOUNT_DIR    ?= $(BUILD_ROOT)/$(LEVEL)
CELL_ACCOUNT_STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final

# $(1) folder of the databases, $(2) output folder. Every database is read
# even after one fails, so that each missing or unreadable one is named.
cell_account = mkdir -p $(2)/reports/cell_account $(2)/logs; \
  missed=0; \
  for stage in $(CELL_ACCOUNT_STAGES); do \
    rm -f $(2)/reports/cell_account/$$stage.txt; \
    CELL_ACCOUNT_DB=$(1)/$$stage.odb CELL_ACCOUNT_DUMP=$(2)/reports/cell_account/$$stage.txt \
      $(call router,cell_account_$$stage,,flow/cell_account.tcl) > $(2)/logs/cell_account_$$stage.log 2>&1 || \
      { echo "cell account: $$stage failed, see $(2)/logs/cell_account_$$stage.log"; \
        grep "^Error" $(2)/logs/cell_account_$$stage.log; missed=1; }; \
  done; \
  $(PYTHON) flow/cell_account.py --databases $(1) --dumps $(2)/reports/cell_account \
    --rst $(2)/reports/cell_account.rst --csv $(2)/reports/cell_account.csv && test $$missed -eq 0

# --------------------------------------------------------------------------
# Account
# --------------------------------------------------------------------------
# A dump takes a second and reads on one thread.
cell-account: BUILD       := $(CELL_ACCOUNT_DIR)
cell-account: PNR_THREADS := 1

cell-account:
	@$(call cell_account,$(CELL_ACCOUNT_DB),$(CELL_ACCOUNT_DIR))

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# The account must fail on a folder whose floorplan database is not a
# database and whose later databases are missing, and name each of them.
# It must fail too on dumps that lose a wrapper gate of the netlist at
# 5_1_grt, hold a gate from there on that is neither in the netlist nor of
# any origin, and keep a gate that drives nothing.
CELL_ACCOUNT_BAD      := tests/cases/cell_account_bad
CELL_ACCOUNT_BAD_DIR  := $(BUILD_ROOT)/checks/cell_account_bad
CELL_ACCOUNT_FINDINGS := 'cannot read $(CELL_ACCOUNT_BAD)/2_floorplan.odb' \
                         'no database $(CELL_ACCOUNT_BAD)/3_place.odb' \
                         'no database $(CELL_ACCOUNT_BAD)/6_final.odb' \
                         'FAIL  2_floorplan: no dump' 'FAIL  6_final: no dump'
CELL_ACCOUNT_GATES_BAD := tests/cases/cell_account_gates_bad
CELL_ACCOUNT_GATE_FINDINGS := \
  'FAIL  clock gate u_buffer.g_word[0].u_gate.u_gate of the netlist is missing from 5_1_grt, 5_route, 6_final' \
  'FAIL  clock gate gate_copy_1 in 5_1_grt is not in the netlist' \
  'FAIL  clock gate gate_copy_1 fits no origin' \
  'FAIL  clock gate clockgate$$_2 drives no register or macro in 2_floorplan'

cell-account-bad: BUILD       := $(CELL_ACCOUNT_BAD_DIR)
cell-account-bad: PNR_THREADS := 1

# The gate case holds dumps, not databases, so only the tables are made.
cell-account-bad:
	@report=$$($(call cell_account,$(CELL_ACCOUNT_BAD),$(CELL_ACCOUNT_BAD_DIR)) 2>&1); status=$$?; \
	  echo "$$report"; \
	  test $$status -ne 0 || { echo "cell-account-bad: the account did not fail"; exit 1; }; \
	  for finding in $(CELL_ACCOUNT_FINDINGS); do \
	    echo "$$report" | grep -qF -- "$$finding" || { echo "cell-account-bad: no finding '$$finding'"; exit 1; }; \
	  done; \
	  mkdir -p $(CELL_ACCOUNT_BAD_DIR)/gates; rm -f $(CELL_ACCOUNT_BAD_DIR)/gates/cell_account.rst; \
	  report=$$($(PYTHON) flow/cell_account.py --databases $(CELL_ACCOUNT_GATES_BAD) \
	    --dumps $(CELL_ACCOUNT_GATES_BAD) --rst $(CELL_ACCOUNT_BAD_DIR)/gates/cell_account.rst \
	    --csv $(CELL_ACCOUNT_BAD_DIR)/gates/cell_account.csv 2>&1); status=$$?; \
	  echo "$$report"; \
	  test $$status -ne 0 || { echo "cell-account-bad: the account did not fail on the gate dumps"; exit 1; }; \
	  for finding in $(CELL_ACCOUNT_GATE_FINDINGS); do \
	    echo "$$report" | grep -qF -- "$$finding" || { echo "cell-account-bad: no finding '$$finding'"; exit 1; }; \
	  done; \
	  test -s $(CELL_ACCOUNT_BAD_DIR)/gates/cell_account.rst || \
	    { echo "cell-account-bad: no account of the gate dumps"; exit 1; }; \
	  echo "cell-account-bad: the account failed as it must"
