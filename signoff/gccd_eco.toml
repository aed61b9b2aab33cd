# The decoder top after the kit-update ECO, with the ECO lane, against the same limits
include = ["signoff/gccd.limits.toml", "signoff/gccd.common.toml"]
design = "designs/gccd.json"

[files]
synth = "build/gccd/1_synth.v"
def = "build/eco/gccd/7_final.def"
gds = "build/eco/gccd/7_final.gds"

[[macro]]
name = "gccd_lane"
lef = "build/eco/gccd_lane/gccd_lane.lef"
gds = "build/eco/gccd_lane/7_final.gds"
lib = { slow = "build/eco/gccd_lane/gccd_lane_slow.lib", typical = "build/eco/gccd_lane/gccd_lane_typ.lib", fast = "build/eco/gccd_lane/gccd_lane_fast.lib" }
report = "build/signoff/gccd_lane_eco/report.json"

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

# The outline, ports, pins and clock tree stay; placement, logic and the netlist change with the
# swaps and the repairs. The lanes and SRAMs keep their places, which make banned-gccd checks.
[frozen]
start = "build/gccd/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the kit update bans cells that the frozen top holds, so placement, logic and the netlist change; the strip's outline, ports, pins and clock tree stay as they are, and the lanes and SRAMs keep their places; the spare cells that the ECO adds are the exception, since the clock tree check counts every added flop, and a spare flop's clock pin is tied low, so it is no sink of the tree (make spares-LEVEL checks that no clock net reaches a spare)"

# ECO target: setup keeps a margin at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.2

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds one bit, hold_input, and every other register is read-only, so only apb_pwdata[0] is written anywhere; bits 31 to 1 read 0 and ignore writes, as the interface's register map gives them, and the port keeps the full APB3 width"
