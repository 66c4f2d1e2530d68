# warthog_imc scan shift mode

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

# Both clocks come from the tester's one 25 MHz source, and chains pass between the domains through lockup latches. So the crossing bounds stay out of this mode and the two clocks are timed together.
set sample_period 40.0
set sample_setup_uncertainty 0.3
set fabric_period 40.0
set fabric_setup_uncertainty 0.3
source $project_root/constraints/warthog_imc/clocks.sdc

# Select the scan path and the reset bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $project_root/constraints/warthog_imc/memories.sdc
source $project_root/constraints/warthog_imc/ports.sdc

# With the bypass selected the tester's reset reaches every sample register directly, so time it by recovery and removal on clk_sample.
set_input_delay {*}$sample_outside -max 10.0 [get_ports rst_sample_n]
set_input_delay {*}$sample_outside -min 0.0 [get_ports rst_sample_n]

source $project_root/constraints/warthog_imc/scan.sdc
