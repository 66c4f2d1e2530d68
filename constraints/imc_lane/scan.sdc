# Scan ports

# chain ends, a quarter of the period each side
set scan_budget [expr {0.25 * $sample_period}]
set_input_delay {*}$sample_outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$sample_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$sample_outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$sample_outside -min 0.0 [get_ports scan_out]
