# ==========================================================================
# alunite_rc_shared.toml
# Sign-off settings of the top at every grade
# ==========================================================================

[files]
synth = "$build/alunite_rc/1_synth.v"
def   = "$build/alunite_rc/6_final.def"
gds   = "$build/alunite_rc/6_final.gds"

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
lef  = "$build/rc_lane/rc_lane.lef"
gds  = "$build/rc_lane/6_final.gds"
lib  = { slow = "$build/rc_lane/rc_lane_slow.lib", typical = "$build/rc_lane/rc_lane_typical.lib", fast = "$build/rc_lane/rc_lane_fast.lib" }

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
# slow pins, scan_clk at 30% of the core period. The lane chain outputs run
# between the test pins on the south edge and partitions up to 330 um away,
# so they take 10%. scan_en and the chain inputs are static there and
# bounded like the resets.
[[timing.port]]
name       = ["scan_clk"]
modes      = ["func"]
input_pct  = [0.0, 30.0]

[[timing.port]]
name       = ["scan_out"]
modes      = ["func"]
output_pct = [0.0, 10.0]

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
