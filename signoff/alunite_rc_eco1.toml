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
except = ["_22961_", "_22965_", "_22969_", "_22974_", "_22976_", "_22977_", "_22991_", "_22992_",
          "_22993_", "_22994_", "_22995_", "_22996_", "_22998_", "_22999_", "_23002_", "_23005_",
          "_23006_", "_23007_", "_23008_", "_23012_", "_23016_", "_23017_", "_23018_", "_23019_",
          "_23021_", "_23022_", "_23025_", "_23028_", "_23029_", "_23032_", "_23033_", "_23034_",
          "_23035_", "_23036_", "_23037_", "_23038_", "hold7369", "hold7371", "rebuffer3286",
          "rebuffer4028", "rebuffer4029", "rebuffer4042", "rebuffer4043", "rebuffer4068",
          "rebuffer4069", "rebuffer4080", "rebuffer4081"]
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
