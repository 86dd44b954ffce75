kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "rdo_*"
modes = ["func"]
input_ns = [0.1, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "gen_*"
modes = ["func"]
input_ns = [0.1, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "shot_*"
modes = ["func"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.1, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_mgates_per_s"
min = 480.0

[[goal]]
figure = "bench_ff_latency_cycles"
max = 10

# Outline at RTL freeze: four partitions at their 52% outline, one plain
# channel of at most 40 um, the central strip and the core margin
[[goal]]
figure = "die_area_um2"
max = 7620000
