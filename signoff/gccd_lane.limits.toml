# One lane of the decoder, hardened once and placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Twice the lane estimate of 29,000 cells at D = 4.
cells = 58000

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
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# A lane finishes every codeword within 352 + 3,072/D cycles, fill and drain included,
# in every bench run that prints lane_cycles.
[[goal]]
figure = "lane_cycles_over_budget"
value = "bench_max_lane_cycles - 352 - 3072 / bench_decoder_units"
max = 0

# Outline fixed at RTL freeze from 62% utilization in the lane (1442.40 x 1498.56 um).
# The kit-update ECO keeps it.
[[goal]]
figure = "die_area_um2"
min = 2140000
max = 2162000
