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

export CLOCK_PERIOD
