# ==========================================================================
# rc_lane_w6.toml
# Sign-off configuration of the lane partition's six-window derivative
# ==========================================================================

include = ["signoff/rc_lane_w6.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build/w6"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]
