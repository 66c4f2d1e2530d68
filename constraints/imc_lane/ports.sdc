# Partition port budgets

# drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival clk_sample]

# broadcast spine
set_input_delay {*}$sample_outside -max 5.0 [get_ports bc_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports bc_*]

# neighbour outputs
set_input_delay {*}$sample_outside -max 5.0 [get_ports nb_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports nb_*]

# corrected output
set_output_delay {*}$sample_outside -max 4.0 [get_ports lane_valid]
set_output_delay {*}$sample_outside -min 0.0 [get_ports lane_valid]
set_output_delay {*}$sample_outside -max 4.0 [get_ports {lane_i lane_q}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {lane_i lane_q}]

# Lane number, tied at the top. It selects the input lanes, so give it the command inputs' share.
set_input_delay {*}$sample_outside -max 3.0 [get_ports lane_id]
set_input_delay {*}$sample_outside -min 0.0 [get_ports lane_id]

# Tuning state and load. The load command is chosen at the port.
set_input_delay {*}$sample_outside -max 3.0 [get_ports tune_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports tune_*]

# window configuration
set_input_delay {*}$sample_outside -max 5.0 [get_ports cfg_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports cfg_*]

# Correlation beats. Beat 1 goes from the top's pin into the average store's command register, so the top keeps most of the cycle.
set_output_delay {*}$sample_outside -max 5.0 [get_ports corr_*]
set_output_delay {*}$sample_outside -min 0.0 [get_ports corr_*]

# Update beats. Valid, beat and state choose the command at the tap store's port, and d' is added into the pending update there.
set_input_delay {*}$sample_outside -max 3.0 [get_ports upd_*]
set_input_delay {*}$sample_outside -min 0.0 [get_ports upd_*]

# Software memory port. The request fields are compared with lane_id into clock-gate enables, the write data goes straight into the staging registers.
set_input_delay {*}$sample_outside -max 3.0 [get_ports {mem_req mem_lane mem_write mem_state mem_word}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {mem_req mem_lane mem_write mem_state mem_word}]
set_input_delay {*}$sample_outside -max 5.0 [get_ports mem_wdata]
set_input_delay {*}$sample_outside -min 0.0 [get_ports mem_wdata]
set_output_delay {*}$sample_outside -max 4.0 [get_ports {mem_ack mem_rdata}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {mem_ack mem_rdata}]

# Memory BIST. The start blocks the tap store's command choice in the same cycle.
set_input_delay {*}$sample_outside -max 3.0 [get_ports mbist_start]
set_input_delay {*}$sample_outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$sample_outside -max 4.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# Domain reset from the top's synchronizer, released on a clk_sample edge. The partition's reset tree takes most of the cycle.
set_input_delay {*}$sample_outside -max 2.5 [get_ports rst_sample_n]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rst_sample_n]
