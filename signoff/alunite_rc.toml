# ==========================================================================
# alunite_rc.toml
# Sign-off configuration of the top at 1.0 GHz
# ==========================================================================

include = ["signoff/alunite_rc.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]
