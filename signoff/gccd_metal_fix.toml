# The ECO top after its metal-only fix on spare cells (release 1.2: STATUS.uncorrectable_seen, ID
# version 0x02; release 1.3: rst_n reaches what the APB side reads through a pclk synchronizer),
# with the ECO lane, against the same limits
include = ["signoff/gccd.limits.toml", "signoff/gccd.common.toml"]
design = "designs/gccd_metal_fix.json"

# The resynthesised patched RTL, which equiv proves the fixed netlist against
[files]
synth = "build/metal_fix/gccd/1_synth.v"
def = "build/metal_fix/gccd/7_final.def"
gds = "build/metal_fix/gccd/7_final.gds"

[[macro]]
name = "gccd_lane"
lef = "build/eco/gccd_lane/gccd_lane.lef"
gds = "build/eco/gccd_lane/7_final.gds"
lib = { slow = "build/eco/gccd_lane/gccd_lane_slow.lib", typical = "build/eco/gccd_lane/gccd_lane_typ.lib", fast = "build/eco/gccd_lane/gccd_lane_fast.lib" }
report = "build/signoff/gccd_lane_eco/report.json"

# The ECO's corners: the updated kit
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

# A metal-only change of release 1.1's ECO top: the same cells in the same places, and the masks
# from TopVia1 up as they were. The spare flop that the fix takes into use is the one exception.
# Via4 and Metal5 change on one net alone, net4334, a trunk of the crossing's reset tree that
# loses three held flops and so is routed again whole, on Metal1 to Metal4.
[frozen]
start = "build/eco/gccd/7_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_18_sdfrbpq_1_1"]
reason = "the fix takes 23 spare cells into use where they stand and moves 31 pins of the design to other nets (eco/metal_fix/connections.txt), which changes no cell or place; the spare flop spare_18_sdfrbpq_1_1 becomes a sink of the pclk tree, and the clock tree check counts it as a change; every other sink and tree cell, the ports, pins and outline keep the ECO top's state, and the masks from TopVia1 up are unchanged; Via4 and Metal5 lose the one segment of net4334, whose three held flops leave the reset tree"

# Unread inputs: the fix reads apb_pwdata[1], the clear of STATUS.uncorrectable_seen
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds one bit, hold_input, and STATUS one writable bit, the clear of uncorrectable_seen (pwdata[1]), so only apb_pwdata[1:0] is written anywhere; bits 31 to 2 read 0 and ignore writes, as the interface's register map gives them, and the port keeps the full APB3 width"

# ECO target: setup keeps a margin at the slow corner
[[goal]]
figure = "setup_slack_ns"
min = 0.2
