# ==========================================================================
# alunite_rc.mk
# Flow settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
DESIGN           := alunite_rc
RTL_FILES        := rtl/alunite_pkg.sv $(sort $(wildcard rtl/cell_*.sv) $(wildcard rtl/lane_*.sv)) \
                    rtl/rc_lane.sv $(sort $(wildcard rtl/sram_*.sv) $(wildcard rtl/top_*.sv)) rtl/alunite_rc.sv
SDC_FUNC         := constraints/alunite_rc_func.sdc
SDC_SHIFT        := constraints/alunite_rc_shift.sdc
CLOCK_PORTS      := core_clk lane0_clk lane1_clk lane2_clk lane3_clk lane4_clk lane5_clk lane6_clk lane7_clk

# The partition is hardened apart and stands in the top as a macro.
RTL_BLACKBOXES   := rc_lane

# Until the top is placed, the early sign-off reads its netlist.
EARLY_INPUT       = $(BUILD)/1_synth.v

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The clock wrappers instantiate RVT cells, so RVT is read too; mapping and
# repair keep to LVT.
VT_FLAVORS       := L R
DONT_USE_CELLS   += *_ASAP7_75t_R

# The partition views come from its own placed or routed database.
LANE_VIEWS       ?= build/rc_lane

SRAMS            := fakeram_256x64 fakeram_256x128
SRAM_LIBS        := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
MACRO_LEFS       := $(LANE_VIEWS)/rc_lane.lef $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
MACRO_LIBS       := $(LANE_VIEWS)/rc_lane_slow.lib $(SRAM_LIBS)
MACRO_FAST_LIBS  := $(LANE_VIEWS)/rc_lane_fast.lib $(SRAM_LIBS)
MACRO_TYPICAL_LIBS := $(LANE_VIEWS)/rc_lane_typical.lib $(SRAM_LIBS)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The die is two partition columns and the SRAM spine wide, and 1.5 times as
# tall as wide. Partition rows are parted by channels of at most 10 um.
FLOORPLAN_SIZE_TCL := flow/top_floorplan.tcl
TOP_ASPECT       := 1.5
CHANNEL_HEIGHT   := 9.72
SPINE_CENTRE     := 16.2
SPINE_OUTER      := 5.4
LANE_KEEP_OUT    := 1.08
SRAM_KEEP_OUT    := 2.16
PINS_TCL         := flow/top_pins.tcl
MACROS_TCL       := flow/top_macros.tcl
PDN_TCL          := flow/top_pdn.tcl
BUMP_PITCH       := 40
BUMP_PAD         := 16

# Signals route up to M7; M8 and M9 carry power only.
MIN_LAYER        := M2
MAX_LAYER        := M7
MIN_CLOCK_LAYER  := M4

export TOP_ASPECT CHANNEL_HEIGHT SPINE_CENTRE SPINE_OUTER LANE_KEEP_OUT SRAM_KEEP_OUT BUMP_PITCH BUMP_PAD
LEVEL_SETTINGS   += TOP_ASPECT CHANNEL_HEIGHT SPINE_CENTRE SPINE_OUTER LANE_KEEP_OUT SRAM_KEEP_OUT \
                    BUMP_PITCH BUMP_PAD

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# The top's flops form chains 16 to 19. Synchronizer stages stay off them.
SCAN_CLOCKS      := core_clk
SCAN_FIRST_CHAIN := 16
SCAN_CHAINS      := 4
SCAN_SKIP        := *_reset_sync.stage*

export SCAN_FIRST_CHAIN SCAN_CHAINS
LEVEL_SETTINGS   += SCAN_FIRST_CHAIN SCAN_CHAINS

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_TCL        := flow/top_place.tcl
PLACE_EXTRA      := flow/top_scan_stitch.tcl
PLACE_DENSITY    ?= 0.60
REPAIR_SETUP     ?= 1

# Units whose registers are held in the margins, after the floorplan
NORTH_MARGIN_UNITS := u_history_write u_gap_record
SOUTH_MARGIN_UNITS := u_axi_regs u_profile_store

export NORTH_MARGIN_UNITS SOUTH_MARGIN_UNITS
LEVEL_SETTINGS   += NORTH_MARGIN_UNITS SOUTH_MARGIN_UNITS
