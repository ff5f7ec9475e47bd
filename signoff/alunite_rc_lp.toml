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
# Power at the workload, less the SRAMs' assumed 54 mW, 10% below the
# revision 0x02 base's 266.24 mW
[[goal]]
figure = "power_mw"
max    = 245.0
