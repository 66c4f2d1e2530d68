include = "signoff/imc_lane.limits.toml"
design = "designs/imc_lane.json"

[files]
synth = "build/imc_lane/orfs/results/ihp-sg13g2/imc_lane/base/1_2_yosys.v"
odb = "build/imc_lane/9_eco.odb"
gds = "build/imc_lane/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top, where test_mode selects the reset bypass; the pin stays so that every partition copy has the planned pin list"

# scan ports and enables exist in the RTL; the flow swaps in scan flops and stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/imc_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imc_lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/imc_lane/bist.sdc"]

# port budgets, from the top's floorplan (doc/plan.rst, Floorplan)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "nb_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "lane_valid"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_i[*]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_q[*]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "tune_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "corr_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "upd_*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "mem_wdata*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_sample_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.875]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.875]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
