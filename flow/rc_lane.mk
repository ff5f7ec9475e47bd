# ==========================================================================
# rc_lane.mk
# Flow settings of the lane partition
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
DESIGN           := rc_lane
RTL_FILES        := $(patsubst rtl/%,$(RTL_DIR)/%,rtl/alunite_pkg.sv $(sort $(wildcard rtl/cell_*.sv) \
                      $(wildcard rtl/lane_*.sv)) rtl/rc_lane.sv)
RTL_BLACKBOXES   :=
SDC_FUNC         := constraints/rc_lane_func.sdc
SDC_SHIFT        := constraints/rc_lane_shift.sdc
CLOCK_PORTS      := lane_clk core_clk

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Width over height of the die, and cell area over core area after the scan swap
ASPECT           := 1.5
UTILIZATION      := 0.62
CORE_MARGIN_X    := 1.296
CORE_MARGIN_Y    := 1.080

# The outline was frozen with the RTL at 62% utilization, and every grade
# keeps it. The six-window derivative has its own, derived at 62% in the
# same way at its first full pass and frozen there. Width and height in um
DIE_SIZE         := $(if $(WINDOWS),128.304 86.400,109.296 72.900)
PINS_TCL         := flow/rc_lane_pins.tcl
PDN_TCL          := flow/pdn_partition.tcl
MIN_LAYER        := M2
MAX_LAYER        := M6
MIN_CLOCK_LAYER  := M4

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Chain c takes the flops of clock port c. The stages of the synchronizer
# wrappers (stage1, stage2 of cell_sync, stage[1:0] of cell_reset_sync) stay
# off the chains.
SCAN_CLOCKS      := lane_clk core_clk
SCAN_SKIP        := *.stage1* *.stage2* *.stage?0?* *.stage?1?*

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_DENSITY    := 0.70
REPAIR_SETUP     := 1

# Spare groups on a 4 x 4 grid and beside the control and status logic:
# the configuration capture, the status registers and the LMS controls.
SPARE_GRID       := 4 4
SPARE_UNITS      := u_bus_capture 3 u_status 3 u_lms 2

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The partition's skew is planned at 50 ps of the 80 ps target. The tree
# aims at 40 ps to leave room for routing.
CTS_MAX_SKEW     := 40
