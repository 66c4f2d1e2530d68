# Clock crossings

# clk_sample and clk_fabric are asynchronous. Bound every crossing (the bridge's request, acknowledge and held data) to one sample period from the launching register, and drop its hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]

# The same bound in the other direction.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
