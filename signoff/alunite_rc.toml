# ==========================================================================
# alunite_rc.toml
# Sign-off configuration of the top
# ==========================================================================

include = "signoff/alunite_rc.limits.toml"
design  = "designs/alunite_rc.json"

[files]
synth = "build/alunite_rc/1_synth.v"
def   = "build/alunite_rc/6_final.def"
gds   = "build/alunite_rc/6_final.gds"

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

# The lane partition, hardened apart, with the views of its own run
[[macro]]
name = "rc_lane"
lef  = "build/rc_lane/rc_lane.lef"
gds  = "build/rc_lane/6_final.gds"
lib  = { slow = "build/rc_lane/rc_lane_slow.lib", typical = "build/rc_lane/rc_lane_typical.lib", fast = "build/rc_lane/rc_lane_fast.lib" }

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["axi_awprot", "axi_arprot"]
reason = "the protection bits of AXI4-Lite carry no meaning for these registers"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words, addressed by byte address bits 15 to 2"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register field lies in these bits, which the register map leaves reserved"

# ---------------------------------------------------------------- ports
# Scan ports in functional mode only shift in test, so they are timed as
# slow pins, scan_clk and the chain inputs at 30% of the core period.
# scan_en and the
# lane chain outputs run between the test pins on the south edge and
# partitions up to 330 um away, so they take 20% and 10%.
[[timing.port]]
name      = ["scan_in", "scan_clk"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.1]

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous reset, released through the core and cfg_clk synchronizers of the top"

[[crossing]]
scheme = "other"
from   = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "lane4_rst_n", "lane5_rst_n",
          "lane6_rst_n", "lane7_rst_n"]
reason = "each lane reset goes straight to its partition, which releases it through a synchronizer on lane_clk"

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
  ["M9", 13.632, 13.095], ["M9", 21.632, 13.095], ["M9", 13.632, 89.520], ["M9", 21.632, 89.520],
  ["M9", 13.632, 169.520], ["M9", 21.632, 169.520], ["M9", 13.632, 249.520], ["M9", 21.632, 249.520],
  ["M9", 13.632, 329.520], ["M9", 21.632, 329.520], ["M9", 13.632, 405.895], ["M9", 21.632, 405.895],
  ["M9", 53.632, 49.520], ["M9", 61.632, 49.520], ["M9", 53.632, 129.520], ["M9", 61.632, 129.520],
  ["M9", 53.632, 209.520], ["M9", 61.632, 209.520], ["M9", 53.632, 289.520], ["M9", 61.632, 289.520],
  ["M9", 53.632, 369.520], ["M9", 61.632, 369.520], ["M9", 93.632, 13.095], ["M9", 101.632, 13.095],
  ["M9", 93.632, 89.520], ["M9", 101.632, 89.520], ["M9", 93.632, 169.520], ["M9", 101.632, 169.520],
  ["M9", 93.632, 249.520], ["M9", 101.632, 249.520], ["M9", 93.632, 329.520], ["M9", 101.632, 329.520],
  ["M9", 93.632, 405.895], ["M9", 101.632, 405.895], ["M9", 133.632, 49.520], ["M9", 141.632, 49.520],
  ["M9", 133.632, 129.520], ["M9", 141.632, 129.520], ["M9", 133.632, 209.520], ["M9", 141.632, 209.520],
  ["M9", 133.632, 289.520], ["M9", 141.632, 289.520], ["M9", 133.632, 369.520], ["M9", 141.632, 369.520],
  ["M9", 173.632, 13.095], ["M9", 181.632, 13.095], ["M9", 173.632, 89.520], ["M9", 181.632, 89.520],
  ["M9", 173.632, 169.520], ["M9", 181.632, 169.520], ["M9", 173.632, 249.520], ["M9", 181.632, 249.520],
  ["M9", 173.632, 329.520], ["M9", 181.632, 329.520], ["M9", 173.632, 405.895], ["M9", 181.632, 405.895],
  ["M9", 213.632, 49.520], ["M9", 221.632, 49.520], ["M9", 213.632, 129.520], ["M9", 221.632, 129.520],
  ["M9", 213.632, 209.520], ["M9", 221.632, 209.520], ["M9", 213.632, 289.520], ["M9", 221.632, 289.520],
  ["M9", 213.632, 369.520], ["M9", 221.632, 369.520], ["M9", 253.632, 13.095], ["M9", 261.632, 13.095],
  ["M9", 253.632, 89.520], ["M9", 261.632, 89.520], ["M9", 253.632, 169.520], ["M9", 261.632, 169.520],
  ["M9", 253.632, 249.520], ["M9", 261.632, 249.520], ["M9", 253.632, 329.520], ["M9", 261.632, 329.520],
  ["M9", 253.632, 405.895], ["M9", 261.632, 405.895],
]
sources.VSS = [
  ["M9", 17.632, 49.520], ["M9", 25.632, 49.520], ["M9", 17.632, 129.520], ["M9", 25.632, 129.520],
  ["M9", 17.632, 209.520], ["M9", 25.632, 209.520], ["M9", 17.632, 289.520], ["M9", 25.632, 289.520],
  ["M9", 17.632, 369.520], ["M9", 25.632, 369.520], ["M9", 57.632, 11.095], ["M9", 65.632, 11.095],
  ["M9", 57.632, 89.520], ["M9", 65.632, 89.520], ["M9", 57.632, 169.520], ["M9", 65.632, 169.520],
  ["M9", 57.632, 249.520], ["M9", 65.632, 249.520], ["M9", 57.632, 329.520], ["M9", 65.632, 329.520],
  ["M9", 57.632, 407.895], ["M9", 65.632, 407.895], ["M9", 97.632, 49.520], ["M9", 105.632, 49.520],
  ["M9", 97.632, 129.520], ["M9", 105.632, 129.520], ["M9", 97.632, 209.520], ["M9", 105.632, 209.520],
  ["M9", 97.632, 289.520], ["M9", 105.632, 289.520], ["M9", 97.632, 369.520], ["M9", 105.632, 369.520],
  ["M9", 137.632, 11.095], ["M9", 145.632, 11.095], ["M9", 137.632, 89.520], ["M9", 145.632, 89.520],
  ["M9", 137.632, 169.520], ["M9", 145.632, 169.520], ["M9", 137.632, 249.520], ["M9", 145.632, 249.520],
  ["M9", 137.632, 329.520], ["M9", 145.632, 329.520], ["M9", 137.632, 407.895], ["M9", 145.632, 407.895],
  ["M9", 177.632, 49.520], ["M9", 185.632, 49.520], ["M9", 177.632, 129.520], ["M9", 185.632, 129.520],
  ["M9", 177.632, 209.520], ["M9", 185.632, 209.520], ["M9", 177.632, 289.520], ["M9", 185.632, 289.520],
  ["M9", 177.632, 369.520], ["M9", 185.632, 369.520], ["M9", 217.632, 11.095], ["M9", 225.632, 11.095],
  ["M9", 217.632, 89.520], ["M9", 225.632, 89.520], ["M9", 217.632, 169.520], ["M9", 225.632, 169.520],
  ["M9", 217.632, 249.520], ["M9", 225.632, 249.520], ["M9", 217.632, 329.520], ["M9", 225.632, 329.520],
  ["M9", 217.632, 407.895], ["M9", 225.632, 407.895], ["M9", 257.632, 49.520], ["M9", 265.632, 49.520],
  ["M9", 257.632, 129.520], ["M9", 265.632, 129.520], ["M9", 257.632, 209.520], ["M9", 265.632, 209.520],
  ["M9", 257.632, 289.520], ["M9", 265.632, 289.520], ["M9", 257.632, 369.520], ["M9", 265.632, 369.520],
]
