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
