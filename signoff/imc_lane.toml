include = "signoff/imc_lane.limits.toml"
design = "designs/imc_lane.json"

[files]
synth = "build/imc_lane/orfs/results/ihp-sg13g2/imc_lane/base/1_2_yosys.v"
odb = "build/imc_lane/9_grid.odb"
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

# the partition is fed where the top's northmost TopMetal2 straps land on its TopMetal1 stripes (R11):
# VDD stripes at x = 32.76 + 40k um, VSS at 12.76 + 40k um, k = 0 to 22
[power]
sources.VDD = [["TopMetal1", 32.76, 1399.16], ["TopMetal1", 72.76, 1399.16], ["TopMetal1", 112.76, 1399.16], ["TopMetal1", 152.76, 1399.16], ["TopMetal1", 192.76, 1399.16], ["TopMetal1", 232.76, 1399.16], ["TopMetal1", 272.76, 1399.16], ["TopMetal1", 312.76, 1399.16], ["TopMetal1", 352.76, 1399.16], ["TopMetal1", 392.76, 1399.16], ["TopMetal1", 432.76, 1399.16], ["TopMetal1", 472.76, 1399.16], ["TopMetal1", 512.76, 1399.16], ["TopMetal1", 552.76, 1399.16], ["TopMetal1", 592.76, 1399.16], ["TopMetal1", 632.76, 1399.16], ["TopMetal1", 672.76, 1399.16], ["TopMetal1", 712.76, 1399.16], ["TopMetal1", 752.76, 1399.16], ["TopMetal1", 792.76, 1399.16], ["TopMetal1", 832.76, 1399.16], ["TopMetal1", 872.76, 1399.16], ["TopMetal1", 912.76, 1399.16]]
sources.VSS = [["TopMetal1", 12.76, 1369.16], ["TopMetal1", 52.76, 1369.16], ["TopMetal1", 92.76, 1369.16], ["TopMetal1", 132.76, 1369.16], ["TopMetal1", 172.76, 1369.16], ["TopMetal1", 212.76, 1369.16], ["TopMetal1", 252.76, 1369.16], ["TopMetal1", 292.76, 1369.16], ["TopMetal1", 332.76, 1369.16], ["TopMetal1", 372.76, 1369.16], ["TopMetal1", 412.76, 1369.16], ["TopMetal1", 452.76, 1369.16], ["TopMetal1", 492.76, 1369.16], ["TopMetal1", 532.76, 1369.16], ["TopMetal1", 572.76, 1369.16], ["TopMetal1", 612.76, 1369.16], ["TopMetal1", 652.76, 1369.16], ["TopMetal1", 692.76, 1369.16], ["TopMetal1", 732.76, 1369.16], ["TopMetal1", 772.76, 1369.16], ["TopMetal1", 812.76, 1369.16], ["TopMetal1", 852.76, 1369.16], ["TopMetal1", 892.76, 1369.16]]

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
