# ==========================================================================
# rc_lane_1100.toml
# Sign-off configuration of the lane partition at 1.1 GHz
# ==========================================================================

include = ["signoff/rc_lane_1100.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build/1100"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]

# ---------------------------------------------------------------- power
# The workload that gives the activity runs at the grade's period.
[power]
workload = "test=workload,cases=cases +period_ns=0.909"
