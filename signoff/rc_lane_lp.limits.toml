# Lane partition limits of the low-power build of revision 0x03 at 1.0 GHz, from the Alunite-RC specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- goals
# The outline follows from 62% utilization at this build's floorplan, and is no larger than
# the four-window outline frozen at RTL freeze (109.296 x 72.900 um)
[[goal]]
figure = "die_area_um2"
max = 7968.0
