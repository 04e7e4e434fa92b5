kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"
max = 1866700.0
