# warthog_imc: the top of WARTHOG-IMC with its four lane partitions
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling of the top's own logic: twice the estimate of 14,000 cells
cells = 28000

[limits]
# 2% at 1.25 times the power-virus power is 1.6% at that power; the top grid's share is 0.8%
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sample clock from the converter interface, 133 MHz
[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# fabric clock, 100 MHz, asynchronous to the sample clock
[[timing.clock]]
name = "clk_fabric"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# converter interface
[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.6]

# decimator
[[timing.port]]
name = "dec_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.0]

# tuning state, on the sample clock
[[timing.port]]
name = "tune_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

# AHB-Lite, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# four complex samples a cycle, from the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# input port to output port
[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline at RTL freeze: the row of partitions, the centre column and the south strip (4675.68 x 1728.72 um);
# an outline nearer 2.5:1 must fit the same area
[[goal]]
figure = "die_area_um2"
max = 8090000
