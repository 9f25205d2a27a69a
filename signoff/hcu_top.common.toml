# Top level with four hardened lanes: the design, modes and checks of the
# top's configuration. signoff/hcu_top.toml includes the locked limits and
# this file, and names the layout.
design = "designs/hcu_top.json"
patience = 4

# The top's early run in CI reads the placed lane's views from abstract/
[vars]
lane_views = "build/pnr/hcu_lane/views"

[[mode]]
name = "func"
sdc = ["flow/sdc/hcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hcu_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "hcu_lane"
lef = "$lane_views/hcu_lane.lef"
gds = "build/pnr/hcu_lane/final.gds"
lib = { slow = "$lane_views/hcu_lane_slow.lib", typical = "$lane_views/hcu_lane_typ.lib", fast = "$lane_views/hcu_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the top's flops are stitched ahead of lane 0 on the core chains, so lane 0's scan inputs come from a top flop, and a lane reads its scan inputs only with scan_en at 1"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n"]
reason = "the core reset goes on to each lane, a hardened block that releases it through reset synchronizers of its own; the lane's sign-off run proves them as its reset crossing"

[[crossing]]
scheme = "other"
from = ["link*_rst_n"]
to = ["u_lane*.link_rst_n"]
reason = "each link reset goes straight to its lane, which releases it through a reset synchronizer in its link domain; the lane's sign-off run proves it as its reset crossing"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pin bypasses its synchronizer and reaches the flops directly; the tester moves it only with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through a reset synchronizer"

[power]
workload = "test=workload"
