# The decoder top, with the four lanes as one hardened block placed four times
include = ["signoff/gccd.limits.toml", "signoff/gccd.common.toml"]
design = "designs/gccd.json"

[files]
synth = "build/gccd/1_synth.v"
def = "build/gccd/7_final.def"
gds = "build/gccd/7_final.gds"

[[macro]]
name = "gccd_lane"
lef = "build/gccd_lane/gccd_lane.lef"
gds = "build/gccd_lane/7_final.gds"
lib = { slow = "build/gccd_lane/gccd_lane_slow.lib", typical = "build/gccd_lane/gccd_lane_typ.lib", fast = "build/gccd_lane/gccd_lane_fast.lib" }

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds one bit, hold_input, and every other register is read-only, so only apb_pwdata[0] is written anywhere; bits 31 to 1 read 0 and ignore writes, as the interface's register map gives them, and the port keeps the full APB3 width"
