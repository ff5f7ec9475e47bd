# ==========================================================================
# handoff.mk
# Messages let pass in the hand-off sessions
# ==========================================================================

# At the top one clock drives both clock pins of each partition in shift
# mode. Its model holds no path between them (STA-3792) nor the gates that
# its tied scan enable pins join (STA-3793), as in the later stages.
HANDOFF_SDC_ALLOW   := STA-3792 STA-3793

# The partition's shift views hold no arc from scan_en, which shift ties,
# so only the first of the two meets the top's shift views. A view leaves
# out the exceptions that end on inner registers (LPN-0006), as the
# functional views do: the partition's shift-mode crossings reach no port.
HANDOFF_VIEWS_ALLOW := STA-3792 LPN-0006
