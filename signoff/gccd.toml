# The decoder top, with the four lanes as one hardened block placed four times
include = "signoff/gccd.limits.toml"
design = "designs/gccd.json"

[files]
synth = "build/gccd/1_synth.v"
def = "build/gccd/7_final.def"
gds = "build/gccd/7_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/gccd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gccd.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "gccd_lane"
lef = "build/gccd_lane/gccd_lane.lef"
gds = "build/gccd_lane/7_final.gds"
lib = { slow = "build/gccd_lane/gccd_lane_slow.lib", typical = "build/gccd_lane/gccd_lane_typ.lib", fast = "build/gccd_lane/gccd_lane_fast.lib" }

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
from = ["*"]
reason = "counter events and their words are held in the source domain until the handshake request, passed through gccd_sync, lets the destination take them"
