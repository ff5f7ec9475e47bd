# ==========================================================================
# alunite_rc_eco1.toml
# Sign-off configuration of the top's ECO 1
# ==========================================================================

include = ["signoff/alunite_rc_eco1.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/eco1"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]

# ---------------------------------------------------------------- ECO
# The ECO starts from the routed release database and places its cells in
# free sites. The gates that the new cones leave dead are removed; they
# are listed as the stage's change report (reports/6_eco_changes.rpt)
# gives them.
[frozen]
start  = "build/alunite_rc/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_22866_", "_22870_", "_22876_", "_22880_", "_22888_", "_22889_", "_22890_", "_22891_",
          "_22892_", "_22893_", "_22906_", "_22910_", "_22914_", "_22915_", "_22916_", "_22922_",
          "_22923_", "_22924_", "_22927_", "_22928_", "_22930_", "_22931_", "_22934_", "_22935_",
          "_22941_", "_22942_", "_22943_", "_22944_", "_22945_", "_22946_", "_22947_", "_22950_",
          "_22953_", "_22954_", "_22956_", "_22957_", "_22958_", "_22959_", "_22960_", "_22961_",
          "hold8651", "hold8652", "rebuffer4704"]
reason = "ECO 1 changes the revision field of the ID register; the listed gates drove only the replaced cones"

# ---------------------------------------------------------------- goals
# The patch replaces the cones of a few registers. No release cell may move
# or change size, and the change stays within these counts.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
