# One lane after the kit-update ECO, against the same limits
include = ["signoff/gccd_lane.limits.toml", "signoff/gccd_lane.common.toml"]
design = "designs/gccd_lane.json"

[files]
synth = "build/gccd_lane/1_synth.v"
def = "build/eco/gccd_lane/7_final.def"
gds = "build/eco/gccd_lane/7_final.gds"

# The updated kit, which make derives from the installed one: banned cells marked dont_use and
# 12% more wire capacitance on Metal1 to Metal5
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["build/eco/kit_update/kit/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/eco/kit_update/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["build/eco/kit_update/kit/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/eco/kit_update/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["build/eco/kit_update/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/eco/kit_update/kit/IHP_rcx_patterns.rules"

# The ECO swaps cells and reroutes what it touched. The outline, the ports and their pins stay.
# Placement and logic change by design: banned cells are removed, each XOR and XNOR becomes two
# cells, and hold and setup repair add and resize buffers. The clock tree is left alone.
[frozen]
start = "build/gccd_lane/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the kit update bans cells that the frozen layout holds, so placement, logic and the netlist change; the lane's outline, ports, pins and clock tree stay as they are, so that the top's floorplan and tree still fit; the spare cells that the ECO adds are the exception, since the clock tree check counts every added flop, and a spare flop's clock pin is tied low, so it is no sink of the tree (make spares-LEVEL checks that no clock net reaches a spare)"

# ECO targets: the swapped cells fit the frozen core, and setup keeps a margin at the slow corner
[[goal]]
figure = "utilisation_pct"
max = 72.0

[[goal]]
figure = "setup_slack_ns"
min = 0.2
