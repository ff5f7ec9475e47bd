# ==========================================================================
# alunite_rc_eco2.toml
# Sign-off configuration of the top's ECO 2
# ==========================================================================

include = ["signoff/alunite_rc_eco2.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/eco2"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000", LANE_LAYOUT = "rev2" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]

# ---------------------------------------------------------------- ECO
# A metal-only change of the routed base: pins of spare cells and of the
# changed registers move to other nets, and only those nets are routed again.
[frozen]
start  = "build/rev2/alunite_rc/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "ECO 2 clamps the LMS step shift and raises the revision, on the base's spare cells"

# ---------------------------------------------------------------- goals
# No cell is added, removed, moved or resized. The plan's count of rerouted
# nets is the new nets, the nets that gain or lose a pin and the tie nets of
# the groups used, about ten, and the bound leaves room for twice that.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20
