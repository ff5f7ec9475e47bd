# ==========================================================================
# alunite_rc_1100.toml
# Sign-off configuration of the top at 1.1 GHz
# ==========================================================================

include = ["signoff/alunite_rc_1100.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/1100"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]

# ---------------------------------------------------------------- power
# The workload that gives the activity runs at the grade's period.
[power]
workload = "test=workload,cases=cases +period_ns=0.909"
