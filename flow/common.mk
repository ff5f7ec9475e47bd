# ==========================================================================
# common.mk
# Flow settings shared by both levels
# ==========================================================================

# --------------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------------
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR          := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR          := $(PLATFORM_DIR)/lef
TECH_LEF         := $(LEF_DIR)/asap7_tech_1x_201209.lef
SET_RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS_TCL  := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES        := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt

# LVT carries the design, and SLVT is allowed up to 28% of the cells.
VT_FLAVORS       ?= L $(GRADE_VT)

vt_name           = $(if $(filter SL,$(1)),SLVT,$(if $(filter L,$(1)),LVT,RVT))
corner_libs       = $(foreach vt,$(VT_FLAVORS),\
                      $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

SLOW_LIBS         = $(call corner_libs,SS)
TYPICAL_LIBS      = $(call corner_libs,TT)
FAST_LIBS         = $(call corner_libs,FF)
CELL_LEFS         = $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS          = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Small drive strengths are barred to ease routing. DFFHQx4 and DFFLQx4 have
# no scan twin, and scan flops and clock gates come in only by the flow.
DONT_USE_CELLS   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_THREADS    ?= 8
SYNTH_MARGIN     ?= 0.05

# Clock gates of the low-power build. A gate drives its registers without a
# tree of its own, so a bank is split at CLOCK_GATE_MAX_BITS.
CLOCK_GATE_CELL  := $(if $(CLOCK_GATING),ICGx2_ASAP7_75t_L)
CLOCK_GATE_MIN_BITS := 8
CLOCK_GATE_MAX_BITS := 32

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
SITE             := asap7sc7p5t
ROW_HEIGHT       := 0.270
SITE_WIDTH       := 0.054
TAP_CELL         := TAPCELL_ASAP7_75t_L
TAP_DISTANCE     := 25
TIE_HIGH         := TIEHIx1_ASAP7_75t_L H
TIE_LOW          := TIELOx1_ASAP7_75t_L L

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PNR_THREADS      ?= 8
PLACE_SEED       ?= 1
PORT_BUFFER      := BUFx4_ASAP7_75t_L
SCAN_BUFFER      := BUFx4_ASAP7_75t_L
MAX_FANOUT       := 24

# Slew margin of the test_mode tree, in percent, which is repaired on
# estimated wires and then kept as it is
TEST_MODE_SLEW_MARGIN ?= 0

# Spare cells of revision 0x02 and later, in groups of one of each cell
# and a tie cell (flow/spares.tcl). A spare flop joins the clock of the
# nearest register on a clock net of at least SPARE_CLOCK_SINKS sinks.
SPARE_GROUP      := INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 XOR2x1 DFFHQNx1
SPARE_CELLS      := $(if $(SPARES),$(foreach cell,$(SPARE_GROUP),$(cell)_ASAP7_75t_L))
SPARE_CLOCK_SINKS := 100

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Trunks are estimated on M5, where they are routed, and built of large
# buffers for a short insertion.
CLOCK_WIRE_LAYER := M5
CTS_BUFFERS      := BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER  := BUFx12_ASAP7_75t_L
CTS_MAX_SKEW     ?= 40

# Margins of timing repair from the clock tree on, in ps
SETUP_MARGIN     ?= 0
HOLD_MARGIN      ?= 10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_SEED       ?= 0

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------
FILL_CELLS       := $(foreach vt,$(VT_FLAVORS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                      DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                      DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY  ?= fakeram.*

# --------------------------------------------------------------------------
# Supply drop estimate
# --------------------------------------------------------------------------
# Toggles per cycle of every data net, in place of a workload, and the
# supply of the typical corner
IR_ACTIVITY      ?= 0.1
TYPICAL_VOLTAGE  := 0.70

# --------------------------------------------------------------------------
# Open tools
# --------------------------------------------------------------------------
OPENROAD         ?= openroad
KLAYOUT          ?= klayout
PYTHON           ?= python3
SIGNOFF          ?= signoff

# A whole sign-off of the partition on 8 jobs took over 23 GB, mostly in
# building its netlists into the top's testbench.
SIGNOFF_JOBS     ?= 4
