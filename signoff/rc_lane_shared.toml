# ==========================================================================
# rc_lane_shared.toml
# Sign-off settings of the lane partition at every grade
# ==========================================================================

[files]
synth = "$build/rc_lane/1_synth.v"
def   = "$build/rc_lane/6_final.def"
gds   = "$build/rc_lane/6_final.gds"

# ---------------------------------------------------------------- bench
# The partition is tested where it stands, by the top's bench, whose SRAMs
# run on the project's overwriting models.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ---------------------------------------------------------------- ports
# Every core_clk port is registered at its pin in the partition and at the
# far end in the top. The top takes 60% of the period to an input pin (its
# register, up to 130 um of spine and channel wire with repeaters, and 50 ps
# of skew between the two trees), and the rest less uncertainty is left for
# the port buffer, the capture register's setup and margin.
[[timing.port]]
name      = ["core_rst_n", "win_data", "win_valid", "probe_data", "probe_valid", "probe_dump",
             "lms_enable", "lms_mu", "tap_clear", "tap_select", "deskew_delay", "deskew_load",
             "deskew_drop"]
modes     = ["func"]
input_pct = [0.0, 60.0]

# An output leaves 30% of the period less uncertainty to the partition
# (launch register, port buffer and wire to the pin) and 70% to the top,
# whose longest route runs from a west partition across the spine to the
# output stage at the east edge.
[[timing.port]]
name       = ["tap_value", "marker_position", "marker_valid", "aligned", "lane_active",
              "buffer_overflow", "buffer_underflow", "marker_error", "probe_magnitude",
              "probe_ready", "out_data", "out_valid"]
modes      = ["func"]
output_pct = [0.0, 70.0]

# Lane data reach the top's pins 450 ps after the lane clock, and the top's
# channels take them to 80% of the period on the way to an east partition.
# The lane clock travels beside the data, so its insertion cancels. The
# partition keeps the rest less uncertainty from its pin to the capture
# register.
[[timing.port]]
name      = ["lane_data", "lane_mark"]
modes     = ["func"]
input_pct = [0.0, 80.0]

# Scan inputs in functional mode are timed like the other ports of their
# chain's clock. scan_en is static there and bounded like the lane reset.
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["scan_out"]
modes      = ["func"]
output_pct = [0.0, 70.0]

# Shift moves every port to 30% of the scan period, as at the top.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The top drives the partition's pins with the same buffer as its own.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer.write_gray*"]
reason = "Gray write pointer of the elastic buffer into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.u_reset_sync.stage*"]
reason = "lane state, the synchronized lane reset, seen in core_clk as a level"

[[crossing]]
scheme = "qualified"
from   = ["u_buffer.storage*"]
reason = "buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n"]
reason = "asynchronous lane reset, released through its own synchronizer on lane_clk"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
