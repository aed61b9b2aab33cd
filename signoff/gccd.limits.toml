# The decoder top: streams, staging, reorder and APB, with four hardened lanes.
kind = "block"
kit = "ihp-sg13g2"

# Twice the top's own estimate of 18,000 cells.
cells = 36000

[limits]
# The 2% static drop per rail is shared: 1% in the lane, 1% in the top.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Each stream's budget holds for every port of that interface, ready included.
[[timing.port]]
name = ["det_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The tester's budget on the scan and test ports, a quarter of the 40 ns shift period.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outline fixed at RTL freeze: the strip of about 4.5:1 that four lanes at 62% utilization,
# their channels and the top region give (6931.20 x 1540.14 um). The kit-update ECO keeps it.
[[goal]]
figure = "die_area_um2"
min = 10570000
max = 10676000
