# Top port budgets

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk_sample]
set fabric_outside [at_mean_arrival clk_fabric]

# converter interface
set_input_delay {*}$sample_outside -max 2.6 [get_ports adc_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports adc_*]

# decimator
set_output_delay {*}$sample_outside -max 3.0 [get_ports dec_*]
set_output_delay {*}$sample_outside -min 0.0 [get_ports dec_*]

# tuning state
set_input_delay {*}$sample_outside -max 3.4 [get_ports tune_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports tune_*]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# HRESETn, released on a clk_fabric edge and timed by recovery and removal
set_input_delay {*}$fabric_outside -max 5.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports rst_fabric_n]
