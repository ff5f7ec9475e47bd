# ==========================================================================
# handoff.mk
# laypnr sessions of the hand-off and their messages
# ==========================================================================

# A hand-off session keeps its log and run record in the package's work
# folder, not in the build folder. $(1) name, $(2) script, $(3) messages let
# pass.
handoff_router      = STAGE_CHECKS='' STAGE_ALLOW='$(3)' STAGE_SCRIPT=$(2) \
                      laypnr --no-guess --run-record $(HANDOFF_WORK)/logs/$(1).run.json \
                        -no_init -no_splash -threads $(HANDOFF_THREADS) -exit tools/hooks/stage.tcl

# At the top one clock drives both clock pins of each partition in shift
# mode. Its model holds no path between them (STA-3792) nor the gates that
# its tied scan enable pins join (STA-3793), as in the later stages.
HANDOFF_SDC_ALLOW   := STA-3792 STA-3793

# The partition's shift views hold no arc from scan_en, which shift ties,
# so only the first of the two meets the top's shift views. A view leaves
# out the exceptions that end on inner registers (LPN-0006), as the
# functional views do: the partition's shift-mode crossings reach no port.
HANDOFF_VIEWS_ALLOW := STA-3792 LPN-0006
