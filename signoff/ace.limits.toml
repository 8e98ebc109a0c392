kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_row_cycles"
max = 512

[[goal]]
figure = "bench_result_latency"
max = 24

# Outline fixed at RTL freeze: die 2,652.48 x 2,124.36 um (core 2,632.32 x 2,101.68 um, 1.25:1, 48% with both ECOs)
[[goal]]
figure = "die_area_um2"
min = 5634822
max = 5634823
