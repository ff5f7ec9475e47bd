# ==========================================================================
# stage.tcl
# laypnr entry of a stage script
# ==========================================================================

# Under --run-record the stage ends with 0 only where these checks pass.
check_run $::env(STAGE_CHECKS)

source $::env(STAGE_SCRIPT)
