# Lane partition limits of the six-window derivative (WINDOWS = 6) at 1.0 GHz, from the Alunite-RC specification
# Size: about 26,000 cells at four windows and about 2,500 for each further window, so about 31,000
kind = "block"
kit = "asap7"
cells = 62000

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
# Outline frozen at the derivative's first full pass: 128.304 x 86.400 um, the partition at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 11086.0
