# ==========================================================================
# rc_lane_eco1.toml
# Sign-off configuration of the lane partition's ECO 1
# ==========================================================================

include = ["signoff/rc_lane_eco1.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build/eco1"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]

# ---------------------------------------------------------------- ECO
# The ECO starts from the routed release database and places its cells in
# free sites. The gates that the new cones leave dead are removed; they
# are listed as the stage's change report (reports/6_eco_changes.rpt)
# gives them.
[frozen]
start  = "build/rc_lane/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_42158_", "_42159_", "_42192_", "_42240_", "_42241_", "_42287_", "_42290_", "_42305_",
          "_42343_"]
reason = "ECO 1 changes the saturation of the canceled output; the listed gates drove only the replaced cones"

# ---------------------------------------------------------------- goals
# The patch replaces the cones of a few registers. No release cell may move
# or change size, and the change stays within these counts.
[[goal]]
figure = "cells_added"
max    = 240

[[goal]]
figure = "cells_removed"
max    = 15

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450
