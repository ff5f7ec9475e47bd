# Alunite-RC top limits of the low-power build of revision 0x03 at 1.0 GHz, from the Alunite-RC specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

[timing]
max_delay_ns = 0.8

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["cfg_clk", "axi_aclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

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

# ---------------------------------------------------------------- ports
[[timing.port]]
name = ["lane*_data", "lane*_mark"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_valid", "tx_data"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["out_valid", "out_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 22.0

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 1.0

# The outline follows from the partitions, the spine and 1.5:1, and is no larger than the
# four-window outline frozen at RTL freeze (279.072 x 419.040 um)
[[goal]]
figure = "die_area_um2"
max = 116943.0
