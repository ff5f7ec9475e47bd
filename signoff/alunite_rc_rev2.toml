# ==========================================================================
# alunite_rc_rev2.toml
# Sign-off configuration of the top's revision 0x02 base
# ==========================================================================

include = ["signoff/alunite_rc_rev2.limits.toml", "signoff/alunite_rc_shared.toml",
           "signoff/alunite_rc_bumps.toml"]
design  = "$build/designs/alunite_rc.json"

[vars]
build = "build/rev2"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]
vars = { CLOCK_PERIOD = "1000", LANE_LAYOUT = "rev2" }

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]
