kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 9.71

[[timing.clock]]
name = ["capture_clk"]
modes = ["func", "mbist"]
period_ns = 25.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 40.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["capture_data*", "capture_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["result_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["result_data*", "result_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["ring_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "pixel_lane_cycles"
value = "bench_pixel_cycles * bench_lanes"
max = 8.16

[[goal]]
figure = "die_area_um2"
max = 19921700.0
