# ==========================================================================
# alunite_rc.toml
# Sign-off configuration of the top
# ==========================================================================

include = "signoff/alunite_rc.limits.toml"
design  = "designs/alunite_rc.json"

# The layout files join as the top is laid out; until then the synthesized
# netlist, with the partitions as black boxes, carries the early checks.
[files]
synth = "build/alunite_rc/1_synth.v"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/alunite_rc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alunite_rc_shift.sdc"]

# ---------------------------------------------------------------- macros
# The kit's SRAMs, simulated by the project's overwriting models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The lane partition, hardened apart; its LEF, GDS and timing views join
# here from the partition's hand-off.
[[macro]]
name = "rc_lane"

# ---------------------------------------------------------------- ports
# Scan ports in functional mode only shift in test, so they are timed as
# slow pins at 30% of the core period.
[[timing.port]]
name      = ["scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.3]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n",
          "lane4_rst_n", "lane5_rst_n", "lane6_rst_n", "lane7_rst_n"]
reason = "asynchronous resets, each released through a synchronizer on its own clock"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- power
# The supply enters at the bumps on M9, which are the top's supply pins:
# VDD and VSS alternate like a chessboard at a 40 um pitch from the die
# centre, and each bump's pin is the M9 strap of its net under its 16 um
# pad. The feed points below, one at the centre of each strap piece, are
# written by flow/top_bumps.tcl from the placed top. They follow the die, so
# they are written again whenever the partition outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.432, 9.520], ["M9", 26.432, 9.520], ["M9", 18.432, 89.520], ["M9", 26.432, 89.520],
  ["M9", 18.432, 169.520], ["M9", 26.432, 169.520], ["M9", 18.432, 249.520], ["M9", 26.432, 249.520],
  ["M9", 18.432, 329.520], ["M9", 26.432, 329.520], ["M9", 18.432, 409.520], ["M9", 26.432, 409.520],
  ["M9", 58.432, 49.520], ["M9", 66.432, 49.520], ["M9", 58.432, 129.520], ["M9", 66.432, 129.520],
  ["M9", 58.432, 209.520], ["M9", 66.432, 209.520], ["M9", 58.432, 289.520], ["M9", 66.432, 289.520],
  ["M9", 58.432, 369.520], ["M9", 66.432, 369.520], ["M9", 98.432, 9.520], ["M9", 106.432, 9.520],
  ["M9", 98.432, 89.520], ["M9", 106.432, 89.520], ["M9", 98.432, 169.520], ["M9", 106.432, 169.520],
  ["M9", 98.432, 249.520], ["M9", 106.432, 249.520], ["M9", 98.432, 329.520], ["M9", 106.432, 329.520],
  ["M9", 98.432, 409.520], ["M9", 106.432, 409.520], ["M9", 138.432, 49.520], ["M9", 146.432, 49.520],
  ["M9", 138.432, 129.520], ["M9", 146.432, 129.520], ["M9", 138.432, 209.520], ["M9", 146.432, 209.520],
  ["M9", 138.432, 289.520], ["M9", 146.432, 289.520], ["M9", 138.432, 369.520], ["M9", 146.432, 369.520],
  ["M9", 178.432, 9.520], ["M9", 186.432, 9.520], ["M9", 178.432, 89.520], ["M9", 186.432, 89.520],
  ["M9", 178.432, 169.520], ["M9", 186.432, 169.520], ["M9", 178.432, 249.520], ["M9", 186.432, 249.520],
  ["M9", 178.432, 329.520], ["M9", 186.432, 329.520], ["M9", 178.432, 409.520], ["M9", 186.432, 409.520],
  ["M9", 218.432, 49.520], ["M9", 226.432, 49.520], ["M9", 218.432, 129.520], ["M9", 226.432, 129.520],
  ["M9", 218.432, 209.520], ["M9", 226.432, 209.520], ["M9", 218.432, 289.520], ["M9", 226.432, 289.520],
  ["M9", 218.432, 369.520], ["M9", 226.432, 369.520], ["M9", 258.432, 9.520], ["M9", 266.432, 9.520],
  ["M9", 258.432, 89.520], ["M9", 266.432, 89.520], ["M9", 258.432, 169.520], ["M9", 266.432, 169.520],
  ["M9", 258.432, 249.520], ["M9", 266.432, 249.520], ["M9", 258.432, 329.520], ["M9", 266.432, 329.520],
  ["M9", 258.432, 409.520], ["M9", 266.432, 409.520],
]
sources.VSS = [
  ["M9", 14.432, 49.520], ["M9", 22.432, 49.520], ["M9", 14.432, 129.520], ["M9", 22.432, 129.520],
  ["M9", 14.432, 209.520], ["M9", 22.432, 209.520], ["M9", 14.432, 289.520], ["M9", 22.432, 289.520],
  ["M9", 14.432, 369.520], ["M9", 22.432, 369.520], ["M9", 54.432, 9.520], ["M9", 62.432, 9.520],
  ["M9", 54.432, 89.520], ["M9", 62.432, 89.520], ["M9", 54.432, 169.520], ["M9", 62.432, 169.520],
  ["M9", 54.432, 249.520], ["M9", 62.432, 249.520], ["M9", 54.432, 329.520], ["M9", 62.432, 329.520],
  ["M9", 54.432, 409.520], ["M9", 62.432, 409.520], ["M9", 94.432, 49.520], ["M9", 102.432, 49.520],
  ["M9", 94.432, 129.520], ["M9", 102.432, 129.520], ["M9", 94.432, 209.520], ["M9", 102.432, 209.520],
  ["M9", 94.432, 289.520], ["M9", 102.432, 289.520], ["M9", 94.432, 369.520], ["M9", 102.432, 369.520],
  ["M9", 134.432, 9.520], ["M9", 142.432, 9.520], ["M9", 134.432, 89.520], ["M9", 142.432, 89.520],
  ["M9", 134.432, 169.520], ["M9", 142.432, 169.520], ["M9", 134.432, 249.520], ["M9", 142.432, 249.520],
  ["M9", 134.432, 329.520], ["M9", 142.432, 329.520], ["M9", 134.432, 409.520], ["M9", 142.432, 409.520],
  ["M9", 174.432, 49.520], ["M9", 182.432, 49.520], ["M9", 174.432, 129.520], ["M9", 182.432, 129.520],
  ["M9", 174.432, 209.520], ["M9", 182.432, 209.520], ["M9", 174.432, 289.520], ["M9", 182.432, 289.520],
  ["M9", 174.432, 369.520], ["M9", 182.432, 369.520], ["M9", 214.432, 9.520], ["M9", 222.432, 9.520],
  ["M9", 214.432, 89.520], ["M9", 222.432, 89.520], ["M9", 214.432, 169.520], ["M9", 222.432, 169.520],
  ["M9", 214.432, 249.520], ["M9", 222.432, 249.520], ["M9", 214.432, 329.520], ["M9", 222.432, 329.520],
  ["M9", 214.432, 409.520], ["M9", 222.432, 409.520], ["M9", 254.432, 49.520], ["M9", 262.432, 49.520],
  ["M9", 254.432, 129.520], ["M9", 262.432, 129.520], ["M9", 254.432, 209.520], ["M9", 262.432, 209.520],
  ["M9", 254.432, 289.520], ["M9", 262.432, 289.520], ["M9", 254.432, 369.520], ["M9", 262.432, 369.520],
]
