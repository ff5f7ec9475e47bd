# ==========================================================================
# rc_lane_lp.toml
# Sign-off configuration of the lane partition's low-power build
# ==========================================================================

include = ["signoff/rc_lane_lp.limits.toml", "signoff/rc_lane_shared.toml"]
design  = "$build/designs/rc_lane.json"

[vars]
build = "build/lp"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/rc_lane_func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/rc_lane_shift.sdc"]

# ---------------------------------------------------------------- goals
# Power at the workload 10% below the revision 0x02 base's 20.23 mW
[[goal]]
figure = "power_mw"
max    = 18.2

# The outline frozen at the build's first full pass, 105.408 x 70.740 um,
# until its die-area goal joins the specification's limits
[[goal]]
figure = "die_area_um2"
max    = 7457.0
