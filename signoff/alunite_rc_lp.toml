# ==========================================================================
# alunite_rc_lp.toml
# Sign-off configuration of the top's low-power build
# ==========================================================================

include = ["signoff/alunite_rc_lp.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_lp_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/lp"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000", LANE_LAYOUT = "lp" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]

# ---------------------------------------------------------------- goals
# Power at the workload 10% below the revision 0x02 base's 266.24 mW, with
# the SRAMs' assumed 54 mW held out of the reduction
[[goal]]
figure = "power_mw"
max    = 245.0

# The outline frozen at the build's first full pass, 271.296 x 407.160 um,
# until its die-area goal joins the specification's limits
[[goal]]
figure = "die_area_um2"
max    = 110462.0
