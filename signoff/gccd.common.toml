# Modes, port budgets, SRAMs, crossings and exceptions of the top, shared by the frozen and the ECO sign-off

[[mode]]
name = "func"
sdc = ["flow/constraints/gccd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gccd.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with the outputs tied low, and the flow swaps in scan flops and stitches the chains after the floorplan"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop gccd_reset_sync in each clock domain"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*first_stage*"]
reason = "control bits between clk and pclk cross only into the first stage of a two-flop gccd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_event_sync.held_*"]
reason = "counter events and their words are held in the source domain until the handshake request, passed through gccd_sync, lets the destination take them"


# Outline, fixed at RTL freeze: the lanes' outline, four in a row with 40.32 um channels, and the top's region
[[goal]]
figure = "die_width_um"
min = 6931.20
max = 6931.20

[[goal]]
figure = "die_height_um"
min = 1540.14
max = 1540.14

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.3
max = 4.7

# Scan inputs in func
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "func has no setup check from scan_in, which makes the ports asynchronous here; each lane's scan_in reaches only the scan data pins of its first flops, which scan_en = 0 deselects, as the proof of each final netlist with scan_en held at 0 shows, so nothing crosses while the design runs"

# The kit's extra DRC rules are left out at the top, which reads the strip flat with its four
# lanes. In run r08 they ran 7.8 times as long on the strip as on one lane: the latch-up deck
# LU.a took 79 minutes against 10, and three other decks had not finished after 96 minutes
# (34 GB). The longest, 55 minutes on the lane, would take about 7 hours, past the sign-off
# command's 3-hour limit and past what make signoff can spend. The lanes' own runs check the
# extra rules on the lane GDS, and signoff/pending holds the item open.
[decks]
extra_rules = false

# Sustained codeword interval: four lanes share the codewords, and each finishes one within
# 352 + 3,072/D cycles (3,424 at D = 1), so codewords leave at least every 3,424 / 4 = 856 cycles.
[[goal]]
figure = "bench_codeword_interval"
max = 856

# Dispatch faults that break the lanes' fill rule, which make fill-rule asserts at every lane in
# every run of the top bench
[[fault]]
patch = "tests/faults/fill_gap.patch"
command = "make fill-rule"
says = "no fill row in cycle"

[[fault]]
patch = "tests/faults/fill_busy_lane.patch"
command = "make fill-rule"
says = "while the lane was not free"
