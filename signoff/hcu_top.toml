# Top level with four hardened lanes
include = "signoff/hcu_top.limits.toml"
design = "designs/hcu_top.json"
patience = 4

# The top's early run in CI reads the placed lane's views from abstract/
[vars]
lane_views = "build/pnr/hcu_lane/views"

[files]
synth = "build/synth/hcu_top/1_synth.v"
odb = "build/pnr/hcu_top/final.odb"
gds = "build/pnr/hcu_top/final.gds"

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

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
