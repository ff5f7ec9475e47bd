# ==========================================================================
# rc_lane_rev2.toml
# Sign-off configuration of the lane partition's revision 0x02 base
# ==========================================================================

include = ["signoff/rc_lane_rev2.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build/rev2"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]
