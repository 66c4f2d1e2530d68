# Sample reset, mission modes

# rst_sample_n is asynchronous to both clocks and reaches only the first stage of u_reset_sync while test_mode is 0. Bound its wire to one sample period and drop the hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]
