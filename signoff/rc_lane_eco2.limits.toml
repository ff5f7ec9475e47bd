# Lane partition limits of ECO 2 on the revision 0x02 base at 1.0 GHz, from the Alunite-RC specification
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
# Outline at RTL freeze: 109.296 x 72.900 um, the partition at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 7968.0
