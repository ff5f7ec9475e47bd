# ==========================================================================
# alunite_rc_w6.toml
# Sign-off configuration of the top's six-window derivative
# ==========================================================================

include = ["signoff/alunite_rc_w6.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/w6"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000", LANE_LAYOUT = "w6" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]
