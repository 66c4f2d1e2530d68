# warthog_imc functional mode

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

set sample_period 7.5
set sample_setup_uncertainty 0.225
set fabric_period 10.0
set fabric_setup_uncertainty 0.3
source $project_root/constraints/warthog_imc/clocks.sdc
source $project_root/constraints/warthog_imc/crossings.sdc

# Hold scan and the reset bypass off in mission mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $project_root/constraints/warthog_imc/memories.sdc
source $project_root/constraints/warthog_imc/ports.sdc
source $project_root/constraints/warthog_imc/reset.sdc
source $project_root/constraints/warthog_imc/scan.sdc
