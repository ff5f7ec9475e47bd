# ==========================================================================
# alunite_rc.mk
# Flow settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
DESIGN           := alunite_rc
RTL_FILES        := $(patsubst rtl/%,$(RTL_DIR)/%,rtl/alunite_pkg.sv $(sort $(wildcard rtl/cell_*.sv) \
                      $(wildcard rtl/lane_*.sv)) rtl/rc_lane.sv $(sort $(wildcard rtl/sram_*.sv) \
                      $(wildcard rtl/top_*.sv)) rtl/alunite_rc.sv)
SDC_FUNC         := constraints/alunite_rc_func.sdc
SDC_SHIFT        := constraints/alunite_rc_shift.sdc
CLOCK_PORTS      := core_clk lane0_clk lane1_clk lane2_clk lane3_clk lane4_clk lane5_clk lane6_clk lane7_clk
RESET_PORTS      := core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n lane4_rst_n lane5_rst_n lane6_rst_n \
                    lane7_rst_n

# The partition is hardened apart and stands in the top as a macro.
RTL_BLACKBOXES   := rc_lane

# Synthesis puts no clock gates into the top's registers. Behind the top's
# own trunk the tree builder builds a gated branch only as a tree of its
# own, and in the low-power build's first pass those branches spread the
# top's core_clk registers over 172.7 ps at SS. The SRAMs' clocks are gated
# in their wrappers.
CLOCK_GATE_CELL  :=

# The SRAM wrappers' gates drive the SRAMs' clock pins, which the
# equivalence checker compares as pins of black boxes, so the low-power top
# is proved against its own RTL. Its SRAMs keep their read word while
# disabled, which the checker cannot see.
EQ_OWN_RTL       := $(LOW_POWER)

# The early sign-off reads the placed top, with its taps and scan ports.
EARLY_INPUT       = $(BUILD)/3_place.def

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The clock wrappers instantiate RVT cells, so RVT is read too; mapping and
# repair keep to LVT.
VT_FLAVORS       := L R $(GRADE_VT)
DONT_USE_CELLS   += *_ASAP7_75t_R

# The fill follows the flavors, since a gap beside an RVT cell takes RVT
# fill.
FILL_CELLS       := $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# The partition views come from its own placed or routed database.
LANE_VIEWS       ?= $(BUILD_ROOT)/rc_lane

SRAMS            := fakeram_256x64 fakeram_256x128
SRAM_LIBS        := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
MACRO_LEFS       := $(LANE_VIEWS)/rc_lane.lef $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
MACRO_LIBS       := $(LANE_VIEWS)/rc_lane_slow.lib $(SRAM_LIBS)

# The SRAMs have one view, which the later stages read once more for the
# fast scenes. The router refuses a library name twice, so those stages read
# a copy under its own name, made in the build folder.
SRAM_FAST_LIBS   := $(foreach sram,$(SRAMS),$(BUILD)/views/$(sram)_fast.lib)
MACRO_FAST_LIBS  := $(LANE_VIEWS)/rc_lane_fast.lib $(SRAM_FAST_LIBS)
MACRO_TYPICAL_LIBS := $(LANE_VIEWS)/rc_lane_typical.lib $(SRAM_LIBS)

$(BUILD)/views/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's/^library( *$* *)/library($*_fast)/' $< > $@

# The kit has no layout of the fakeram, which stays an empty cell in the GDS.
MACRO_GDS        := $(LANE_VIEWS)/6_final.gds

# The partition views are hashed into every stage from the floorplan on, so
# that a new hand-off of the partition reruns the top.
LANE_VIEW_FILES   = $(LANE_VIEWS)/rc_lane.lef $(LANE_VIEWS)/rc_lane_slow.lib $(LANE_VIEWS)/rc_lane_fast.lib \
                    $(LANE_VIEWS)/rc_lane_typical.lib
FLOORPLAN_EXTRA  := $(LANE_VIEW_FILES)
LATE_EXTRA       := $(LANE_VIEW_FILES) $(SRAM_FAST_LIBS)

$(BUILD)/stamps/cts.sum $(BUILD)/stamps/grt.sum $(BUILD)/stamps/route.sum $(BUILD)/stamps/finish.sum: \
  $(SRAM_FAST_LIBS)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The die is two partition columns and the SRAM spine wide, and 1.5 times as
# tall as wide. Partition rows are parted by channels of at most
# CHANNEL_HEIGHT, as wide as the partitions' M4 pins on the top's tracks
# allow.
FLOORPLAN_SIZE_TCL := flow/top_floorplan.tcl
TOP_ASPECT       := 1.5
CHANNEL_HEIGHT   := 10.0
SPINE_CENTRE     := 16.2
SPINE_OUTER      := 5.4
LANE_KEEP_OUT    := 1.08
SRAM_KEEP_OUT    := 2.16
SRAM_GAP         := 0.240
PINS_TCL         := flow/top_pins.tcl
MACROS_TCL       := flow/top_macros.tcl
PDN_TCL          := flow/top_pdn.tcl
BUMP_PITCH       := 40
BUMP_PAD         := 16

# Signals route up to M7; M8 and M9 carry power only.
MIN_LAYER        := M2
MAX_LAYER        := M7
MIN_CLOCK_LAYER  := M4

export TOP_ASPECT CHANNEL_HEIGHT SPINE_CENTRE SPINE_OUTER LANE_KEEP_OUT SRAM_KEEP_OUT SRAM_GAP BUMP_PITCH \
  BUMP_PAD
LEVEL_SETTINGS   += TOP_ASPECT CHANNEL_HEIGHT SPINE_CENTRE SPINE_OUTER LANE_KEEP_OUT SRAM_KEEP_OUT SRAM_GAP \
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
PLACE_EXTRA      := flow/top_scan_stitch.tcl $(LANE_VIEW_FILES)
PLACE_DENSITY    := 0.60
REPAIR_SETUP     := 1

# Units whose registers are held in the margins, after the floorplan
NORTH_MARGIN_UNITS := u_history_write u_gap_record
SOUTH_MARGIN_UNITS := u_axi_regs u_profile_store

export NORTH_MARGIN_UNITS SOUTH_MARGIN_UNITS
LEVEL_SETTINGS   += NORTH_MARGIN_UNITS SOUTH_MARGIN_UNITS

# Spare groups on a 3 x 6 grid over the top's cells and beside the AXI
# registers, the configuration synchronizers and the lane status. On that
# grid half of the six-window top's own cells stood more than 22 um from a
# group, most of them in the spine's outer strips, and the farthest 197 um
# away at the west edge. An 8 x 8 grid gives the outer strips and the lane
# input channels groups of their own.
SPARE_GRID       := $(if $(WINDOWS),8 8,3 6)
SPARE_UNITS      := u_axi_regs 4 u_config_sync 2 u_lane_status 2

# The test_mode tree spans the die from the south test pins to the clock
# muxes on the west and north edges. At 1.1 GHz its routed nets reached
# 333 ps of slew at the muxes against 320 ps, 4% over the estimate it was
# built on, so that grade builds it with a margin of 20%. In the revision
# 0x02 base an INVx1 of the tree drove 128 um up the east column to the
# next inverter and u_lane6's pin, at 466 ps routed, and at 409 ps with the
# margin of 20%, so the base builds it with a margin of 40%. In the taller
# six-window top that margin left u_lane6's pin and the lane 3 and lane 7
# clock muxes at 332 to 342 ps routed, so the derivative builds it at 60%. Release 1.0
# and ECO 1 keep the tree that release 1.0 signed off, whose worst routed
# slew was 265 ps.
TEST_MODE_SLEW_MARGIN := $(if $(WINDOWS),60,$(if $(SPARES),40,$(if $(filter 1100,$(GRADE)),20,0)))

# The margin alone did not hold in the six-window top once the hold padding
# of a later run moved the routes: an INVx2 drove 278 um to the lane 3 and 7
# clock muxes at 330 ps. There the repair also cuts wires at 100 um.
TEST_MODE_MAX_WIRE := $(if $(WINDOWS),100)
export TEST_MODE_MAX_WIRE
LEVEL_SETTINGS   += TEST_MODE_MAX_WIRE

# A strap pair at the east end of the centre strip's rows (flow/top_pdn.tcl),
# at 1.1 GHz and from the revision 0x02 base on. Release 1.0 and ECO 1 keep
# the grid that release 1.0 signed off.
TOP_EDGE_STRAP   := $(if $(filter 1100,$(GRADE))$(SPARES),1,0)
export TOP_EDGE_STRAP
LEVEL_SETTINGS   += TOP_EDGE_STRAP

# At six windows the die is 38 um wider, and the lane inputs of the east
# column came out of routing at +8.8 ps of setup at SS with +51 ps of hold at
# FF, padded for hold on estimated wires ahead of the repeaters that the long
# wire took later. Repair from the tree on therefore keeps a setup margin
# there.
SETUP_MARGIN     := $(if $(WINDOWS),30,0)

# At six windows scan_clk runs 475 um from the south test pins to the core
# clock mux at the north edge, and the shift-mode hold of the inputs at FF
# reads lower elsewhere than in the flow's timer: sign-off read tx_data[17]
# at -0.6 ps against +14.7 ps, and flat timing, whose mean scan_clk arrival
# counts the partitions' registers, read the AXI read address at -2.4 ps
# after a repair to 20 ps. Repaired to 30 ps everywhere, the top grew from
# 27,173 to 36,115 cells, so only those inputs are repaired to 25 ps more
# (flow/scenes.tcl).
SHIFT_INPUT_HOLD_MARGIN := $(if $(WINDOWS),25)
export SHIFT_INPUT_HOLD_MARGIN
LEVEL_SETTINGS   += SHIFT_INPUT_HOLD_MARGIN

# Port budgets from sign-off's mean clock arrival (flow/grade.mk)
PORT_MEAN        := $(TOP_PORT_MEAN)

# Hold of the core_clk to cfg_clk paths, repaired with a margin of its own
# (flow/scenes.tcl)
CFG_HOLD_MARGIN  := 10
export CFG_HOLD_MARGIN
LEVEL_SETTINGS   += CFG_HOLD_MARGIN

# Setup repair on placement removes no buffer at six windows, so that every
# port keeps its buffer (flow/top_place.tcl).
PLACE_REPAIR_OPTIONS := $(if $(WINDOWS),-skip_buffer_removal)
export PLACE_REPAIR_OPTIONS
LEVEL_SETTINGS   += PLACE_REPAIR_OPTIONS

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The core trunk and H-tree and the lane clock repeaters are built by
# flow/top_cts.tcl, and the tree builder adds only the register tree.
# Spacings and reach are in um, the tolerance in ps.
CTS_TCL          := flow/top_cts.tcl
LATE_EXTRA       += flow/top_clock_flat.tcl
TRUNK_STEP       := 70
LANE_CLOCK_STEP  := 60
CLOCK_DELAY_BUFFER      := BUFx4_ASAP7_75t_L
CLOCK_BALANCE_TOLERANCE := 8

# The forwarded clock's hold slack in shift mode is fitted on estimated
# wires, and routing took 18 ps from it, so the fit aims at 30 ps.
FORWARD_HOLD_TARGET     := 30
GATE_REACH       := 200

# A gate added in the low-power build moves up its tree only where its
# sinks lie this far from the mean of the ungated registers at SS.
GATE_BALANCE_TOLERANCE := 20

# In shift mode the lane registers are fitted to come this far ahead of the
# top's registers at SS on estimated wires. Routed, the lane clocks came
# 130 ps later against the top's than estimated, and a lane register late
# against the mean arrival takes hold padding on every lane input, which the
# functional setup of the same inputs cannot spare.
SHIFT_LANE_LEAD         := 250

export TRUNK_STEP LANE_CLOCK_STEP CLOCK_DELAY_BUFFER CLOCK_BALANCE_TOLERANCE GATE_REACH FORWARD_HOLD_TARGET \
  SHIFT_LANE_LEAD GATE_BALANCE_TOLERANCE
LEVEL_SETTINGS   += TRUNK_STEP LANE_CLOCK_STEP CLOCK_DELAY_BUFFER CLOCK_BALANCE_TOLERANCE GATE_REACH FORWARD_HOLD_TARGET \
                    SHIFT_LANE_LEAD $(if $(LOW_POWER),GATE_BALANCE_TOLERANCE)

# --------------------------------------------------------------------------
# Routing and finish
# --------------------------------------------------------------------------
# The shared stage scripts run with the flat clock report added. Detailed
# routing has a script of its own, which extracts the wires before repair.
GLOBAL_ROUTE_TCL := flow/top_global_route.tcl
ROUTE_TCL        := flow/top_route.tcl
FINISH_TCL       := flow/top_finish.tcl
LATE_EXTRA       += flow/global_route.tcl flow/finish.tcl

# Global route keeps 10% of each layer in reserve. At 15% and 25% a few
# gcell edges beside the SRAM columns stayed over capacity.
ROUTE_ADJUSTMENT := 0.10

# --------------------------------------------------------------------------
# Supply bumps
# --------------------------------------------------------------------------
# The bump feed points follow the die. They are written from the floorplan
# and put into the sign-off configuration's bump file, which bumps-check
# holds to them. The low-power build's smaller die has a file of its own.
BUMP_SOURCES      = $(BUILD)/bumps.toml
BUMP_CONFIG      := signoff/alunite_rc$(if $(LOW_POWER),_lp)_bumps.toml
FEED_STEP        := 2.0

$(BUMP_SOURCES): $(BUILD)/2_floorplan.odb flow/top_bumps.tcl flow/alunite_rc.mk
	$(call run_stage,2_bumps,BUMP_DB=$< SUPPLY_VOLTS=$(TYPICAL_VOLTAGE) FEED_STEP=$(FEED_STEP) \
	  $(call router,2_bumps,,flow/top_bumps.tcl))

.PHONY: bumps bumps-check top-image top-image-route

bumps: $(BUMP_SOURCES)
	$(PYTHON) flow/top_bumps.py --sources $< --config $(BUMP_CONFIG)

bumps-check: $(BUMP_SOURCES)
	$(PYTHON) flow/top_bumps.py --sources $< --config $(BUMP_CONFIG) --check

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
# The top's pictures leave out its power mesh, which hides the cells.
top-image: $(BUILD)/3_place.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=runs/$(LEVEL)$(GRADE_SUFFIX)_place.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/top_image.tcl > $(BUILD)/logs/image.log 2>&1

top-image-route: $(BUILD)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=runs/$(LEVEL)$(GRADE_SUFFIX)_route.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/top_image.tcl > $(BUILD)/logs/image_route.log 2>&1
