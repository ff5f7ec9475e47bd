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
RESET_PORTS      := core_rst_n lane_rst_n

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The low-power build gates the elastic buffer's words through the clock
# gate wrapper, whose cell is RVT, so RVT is read too. Mapping and repair
# keep to LVT, and the fill follows the flavors.
#
# It also recovers power with the small drive strengths that the other
# builds bar, which synthesis and repair may use on paths with slack, and
# with a clock tree of smaller buffers.
ifneq ($(LOW_POWER),)
VT_FLAVORS       := L R $(GRADE_VT)
DONT_USE_CELLS   := SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
FILL_CELLS       := $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
endif

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# Width over height of the die, and cell area over core area after the scan swap
ASPECT           := 1.5
UTILIZATION      := 0.62
CORE_MARGIN_X    := 1.296
CORE_MARGIN_Y    := 1.080

# The outline was frozen with the RTL at 62% utilization, and every grade
# keeps it. The six-window derivative and the low-power build have their
# own, derived at 62% in the same way at the first full pass and frozen
# there. Width and height in um
DIE_SIZE         := $(if $(WINDOWS),128.304 86.400,$(if $(LOW_POWER),105.408 70.740,109.296 72.900))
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
CTS_BUFFERS      := $(if $(LOW_POWER),BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L,$(CTS_BUFFERS))
