# Top clocks

# sample clock from the converter interface
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup $sample_setup_uncertainty [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# fabric clock
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
