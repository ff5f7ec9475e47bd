# ==========================================================================
# rc_lane.toml
# Sign-off configuration of the lane partition at 1.0 GHz
# ==========================================================================

include = ["signoff/rc_lane.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]
