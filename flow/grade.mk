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
# ECO builds
# --------------------------------------------------------------------------
# ECO=1 builds revision 0x02 on the 1.0 GHz release layouts, in a folder of
# its own, from a patched copy of the sources. The release layouts stay in
# the 1.0 GHz folder, which is where the ECO starts.
ECO              ?=
RTL_DIR          := rtl
RELEASE_ROOT     := build

ifneq ($(ECO),)
ifneq ($(GRADE),1000)
$(error ECO $(ECO) is built on the 1.0 GHz grade only)
endif
GRADE_ROOT       := build/eco$(ECO)
GRADE_SUFFIX     := _eco$(ECO)
ECO_SOURCES      := $(GRADE_ROOT)/src
RTL_DIR          := $(ECO_SOURCES)/rtl
endif

export CLOCK_PERIOD
