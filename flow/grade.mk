# ==========================================================================
# grade.mk
# Speed grade: clock period, build folder and sign-off names
# ==========================================================================

# GRADE is the core clock in MHz. Each grade builds in a folder of its own
# and signs off under configurations of its own name, from the same RTL,
# constraints and outline.
GRADE            ?= 1000

ifeq ($(GRADE),1000)
CLOCK_PERIOD     := 1000
GRADE_ROOT       := build
GRADE_SUFFIX     :=
GRADE_VT         :=
SYNTH_DONT_USE   :=
else ifeq ($(GRADE),1100)
CLOCK_PERIOD     := 909
GRADE_ROOT       := build/1100
GRADE_SUFFIX     := _1100
# SLVT is offered to timing repair, which swaps cells on late paths, and
# not to synthesis.
GRADE_VT         := SL
SYNTH_DONT_USE   := *_ASAP7_75t_SL
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif

GRADES           := 1000 1100

# --------------------------------------------------------------------------
# Revisions and ECO builds
# --------------------------------------------------------------------------
# rtl/, tb/ and model/ hold revision 0x01. A later revision is built from a
# copy of them with the patches of eco/ applied in order, in a folder of its
# own.
#   ECO=1  revision 0x02 as a change of the 1.0 GHz release layouts
#   REV=2  revision 0x02 by the whole flow, with spare cells, at 1.0 GHz
#   ECO=2  revision 0x03 as a metal-only change of the REV=2 layouts
#   WINDOWS=6  the six-window derivative of revision 0x03 by the whole flow,
#              with spare cells, at 1.0 GHz
#   LOW_POWER=1  revision 0x03 at four windows by the whole flow, with clock
#              gating, power recovery and spare cells, at 1.0 GHz
ECO              ?=
REV              ?=
WINDOWS          ?=
LOW_POWER        ?=
RTL_DIR          := rtl
RELEASE_ROOT     := build
RELEASE_FLAGS    :=
REFERENCE_PATCHES :=

# Every build carries the lane flag clear of eco/flag_clear/, applied after
# the patches of its revision: a W1C of LANE_STATUS clears only what a read
# at the edge of its write returns.
FLAG_CLEAR_PATCHES := $(sort $(wildcard eco/flag_clear/*.patch))
SOURCE_PATCHES   := $(FLAG_CLEAR_PATCHES)
LANE_DESIGN_FILES :=
SPARES           :=

ifneq ($(ECO)$(REV)$(WINDOWS)$(LOW_POWER),)
ifneq ($(GRADE),1000)
$(error revisions and ECOs are built on the 1.0 GHz grade only)
endif
endif

ifneq ($(WINDOWS),)
ifneq ($(WINDOWS)$(ECO)$(REV),6)
$(error WINDOWS is 6, and the derivative is built alone)
endif
GRADE_ROOT       := build/w6
GRADE_SUFFIX     := _w6
SOURCE_PATCHES   := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
                    $(sort $(wildcard eco/w6/*.patch)) $(FLAG_CLEAR_PATCHES)
SPARES           := 1
endif

ifneq ($(LOW_POWER),)
ifneq ($(LOW_POWER)$(WINDOWS)$(ECO)$(REV),1)
$(error LOW_POWER is 1, and the low-power build is built alone)
endif
GRADE_ROOT       := build/lp
GRADE_SUFFIX     := _lp
REFERENCE_PATCHES := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
                     $(FLAG_CLEAR_PATCHES)
SOURCE_PATCHES   := $(REFERENCE_PATCHES) $(sort $(wildcard eco/lp/*.patch))
SPARES           := 1
CLOCK_GATING     := 1
LANE_DESIGN_FILES := rtl/cell_clock_gate.sv
PORT_MEAN        := signoff
endif

ifneq ($(REV),)
ifneq ($(REV)$(ECO),2)
$(error REV is 2, and an ECO names its own base)
endif
GRADE_ROOT       := build/rev2
GRADE_SUFFIX     := _rev2
SOURCE_PATCHES   := $(sort $(wildcard eco/eco1/*.patch)) $(FLAG_CLEAR_PATCHES)
SPARES           := 1
endif

ifeq ($(ECO),1)
GRADE_ROOT       := build/eco1
GRADE_SUFFIX     := _eco1
SOURCE_PATCHES   := $(sort $(wildcard eco/eco1/*.patch)) $(FLAG_CLEAR_PATCHES)
else ifeq ($(ECO),2)
GRADE_ROOT       := build/eco2
GRADE_SUFFIX     := _eco2
RELEASE_ROOT     := build/rev2
RELEASE_FLAGS    := REV=2
SOURCE_PATCHES   := $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) \
                    $(FLAG_CLEAR_PATCHES)
SPARES           := 1
else ifneq ($(ECO),)
$(error ECO is 1 or 2, not $(ECO))
endif

# Name of the build in reports and hand-off manifests
BUILD_TITLE      := $(if $(filter 1,$(ECO)),ECO 1 on the release 1.0 layout,$(if $(filter 2,$(ECO)),ECO 2 on the \
                    revision 0x02 base layout,$(if $(REV),revision 0x02 base,$(if \
                    $(WINDOWS),six-window derivative of revision 0x03,$(if \
                    $(LOW_POWER),low-power build of revision 0x03)))))

ifneq ($(SOURCE_PATCHES),)
ECO_SOURCES      := $(GRADE_ROOT)/src
RTL_DIR          := $(ECO_SOURCES)/rtl
endif

# The low-power build's netlists are proved equal to revision 0x03's RTL as
# ECO 2 left it, which the copy keeps before the clock gating patch.
REFERENCE_DIR    := $(if $(REFERENCE_PATCHES),$(ECO_SOURCES)/reference_rtl,$(RTL_DIR))

# The top's constraints hold figures of the partition layout that it reads
# (constraints/alunite_rc_func.sdc).
LANE_LAYOUT      := $(if $(WINDOWS),w6,$(if $(LOW_POWER),lp,$(if $(SPARES),rev2,release)))

# PORT_MEAN = signoff has the flow's timer count the port budgets from the
# mean arrival that sign-off takes, on wires (flow/scenes.tcl). The
# partitions of the earlier builds leave it empty and keep the reading that
# their layouts were made with. Every top takes sign-off's reading, its own
# registers on wires, in the flow and in flat timing (TOP_PORT_MEAN,
# flow/flat_timing.tcl), since the shift constraints that time the
# registers behind the cfg_clk gate move the mean scan_clk arrival.
# The top's make passes its own value on to the partition's through the
# environment, which the partition must not take.
ifeq ($(LOW_POWER),)
PORT_MEAN        :=
endif
TOP_PORT_MEAN    := signoff

export CLOCK_PERIOD LANE_LAYOUT PORT_MEAN
