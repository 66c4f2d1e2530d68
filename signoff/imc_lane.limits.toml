# imc_lane: one lane partition of WARTHOG-IMC, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the estimate of 18,500 cells
cells = 37000

[limits]
# 2% at 1.25 times the power-virus power is 1.6% at that power; the partition's share is 0.8%
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# sample clock, 133 MHz
[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 52% utilization on the routed database, upright at 1.5:1 (935.52 x 1406.16 um)
[[goal]]
figure = "die_area_um2"
max = 1316000
