# ==========================================================================
# stage.tcl
# laypnr entry of a stage script
# ==========================================================================

# Under --run-record the stage ends with 0 only where these checks pass.
if {$::env(STAGE_ALLOW) ne ""} {
  check_run -allow $::env(STAGE_ALLOW) $::env(STAGE_CHECKS)
} else {
  check_run $::env(STAGE_CHECKS)
}

source $::env(STAGE_SCRIPT)
