# Modes, port budgets, macros and exceptions of the lane, shared by the frozen and the ECO sign-off

[[mode]]
name = "func"
sdc = ["flow/constraints/gccd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/gccd_lane.sdc"]

# Port budgets of the lane. Every near_ and far_ port is registered at the lane edge, and the hop to
# the next lane crosses only a channel of at most 50 um, so each side of a hop gets 3.0 ns of the 6.45 ns.
[[timing.port]]
name = ["near_*", "far_*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The synchronized core reset comes from the top, across the same channels as the hops.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 3.0]

# The scan and test ports have the tester's budget at the top.
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with the outputs tied low, and the flow swaps in scan flops and stitches the chains after the floorplan"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["far_stat_done[3]", "far_stat_free[3]"]
reason = "status is addressed by hop count, so a lane forwards the three farther lanes' bits and the fourth bit of its far input, which would come from a fifth lane, falls off; the bus keeps four bits so that the near and far ports have the same width and the four lanes stay identical"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take scan_en as their test enable and the lane has no reset synchronizer, since its reset comes from the top's; test_mode stays on the lane's north edge as the plan's port list gives it, so that a later lane-level test control needs no new pin"

# Outline, fixed at RTL freeze from 62% utilization at the floorplan
[[goal]]
figure = "die_width_um"
min = 1442.40
max = 1442.40

[[goal]]
figure = "die_height_um"
min = 1498.56
max = 1498.56
