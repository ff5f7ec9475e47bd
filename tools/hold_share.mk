# ==========================================================================
# hold_share.mk
# Hold shares of the enabled register banks (poppy)
# ==========================================================================
# make -f tools/hold_share.mk hold-share HOLD_POWER=FOLDER
#
# The workload test runs on the RTL of revisions 0x02 and 0x03 with
# sim/hold_monitor.sv bound in, and flow/hold_savings.py prices the banks
# from the sign-off power tables of the revision 0x02 layouts, which
# HOLD_POWER holds as rc_lane_rev2/ and alunite_rc_rev2/ (signoff run
# --only power --out). The copies come from make REV=2 and make ECO=2
# eco-sources.

PYTHON        ?= python3
HOLD_DIR      ?= $(HOLD_POWER)/hold
HOLD_TIMEOUT  ?= 900
HOLD_CELLS     = $(foreach group,INVBUF AO SEQ,$(wildcard /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))
HOLD_SOURCES  := rev2:build/rev2/src rev3:build/eco2/src

.PHONY: hold-share

# $(1) name, $(2) source root
define hold_run
	@test -f $(2)/ready || { echo "FAIL hold_share: $(2) is not built"; exit 1; }
	@$(PYTHON) -c 'import json; d = json.load(open("designs/alunite_rc.json")); print(*["$(2)/" + f for f in d["files"] + d["bench"]["files"]], sep="\n")' > $(HOLD_DIR)/$(1).f
	@printf '%s\n' $(HOLD_CELLS) sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/hold_monitor.sv >> $(HOLD_DIR)/$(1).f
	@timeout $(HOLD_TIMEOUT) poppy sim -f $(HOLD_DIR)/$(1).f --top alunite_rc_tb --seed 1 -nospecify \
	  --timescale 1ns/1ps --threads 4 --build-threads 4 +test=workload +period_ns=1 +cases=$(2)/tests/cases \
	  > $(HOLD_DIR)/$(1)_workload.log 2>&1; echo "exit status $$?" >> $(HOLD_DIR)/$(1)_workload.log
	@grep -qx "BENCH PASS" $(HOLD_DIR)/$(1)_workload.log && grep -qx "exit status 0" $(HOLD_DIR)/$(1)_workload.log || \
	  { tail -5 $(HOLD_DIR)/$(1)_workload.log; echo "FAIL hold_share: the workload did not pass on $(2)"; exit 1; }
	$(PYTHON) flow/hold_savings.py --monitor $(HOLD_DIR)/$(1)_workload.log \
	  --lane $(HOLD_POWER)/rc_lane_rev2/power/instances.tsv --top $(HOLD_POWER)/alunite_rc_rev2/power/instances.tsv \
	  > $(HOLD_DIR)/savings_$(1).txt

endef

hold-share:
	@test -n "$(HOLD_POWER)" || { echo "FAIL hold_share: HOLD_POWER names no folder"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	$(foreach item,$(HOLD_SOURCES),$(call hold_run,$(firstword $(subst :, ,$(item))),$(lastword $(subst :, ,$(item)))))
	@diff -q $(HOLD_DIR)/savings_rev2.txt $(HOLD_DIR)/savings_rev3.txt > /dev/null && \
	  echo "hold_share: revisions 0x02 and 0x03 hold alike" || echo "hold_share: the revisions differ, see $(HOLD_DIR)"
	@cat $(HOLD_DIR)/savings_rev3.txt
