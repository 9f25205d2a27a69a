# Lane partition, hardened once and placed four times at the top
include = "signoff/hcu_lane.limits.toml"
design = "designs/hcu_lane.json"
patience = 3

[files]
synth = "build/synth/hcu_lane/1_synth.v"
odb = "build/pnr/hcu_lane/final.odb"
gds = "build/pnr/hcu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hcu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hcu_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# Lane port budgets, matched to the top's boundary registers
[[timing.port]]
name = ["link_data", "link_valid"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
to = ["u_core_reset.stage*", "u_fifo.u_write_reset.stage*", "u_fifo.u_link_reset.stage*"]
modes = ["func"]
reason = "asynchronous resets into their reset synchronizers, whose outputs clear only their own domain's registers; the link reset's synchronizer feeds only two more synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and reach the flops of both domains directly; the tester moves them only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_bin[4]", "u_fifo.drop_gray", "u_fifo.read_gray", "u_fifo.u_link_reset.stage2", "u_fifo.u_write_run.q"]
reason = "Gray-coded FIFO pointers and drop count, and the link reset and write-side levels, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry*"]
reason = "FIFO entries are read only behind the synchronized write pointer"

[power]
workload = "test=workload"

# Release 1.3's own targets: power and area recovery
[[goal]]
figure = "power_mw"
max = 19.0

[[goal]]
figure = "cell_area_um2"
max = 555000.0

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.030
