# One lane, hardened once and placed four times at the top
include = ["signoff/gccd_lane.limits.toml", "signoff/gccd_lane.common.toml"]
design = "designs/gccd_lane.json"

[files]
synth = "build/gccd_lane/1_synth.v"
def = "build/gccd_lane/7_final.def"
gds = "build/gccd_lane/7_final.gds"
