# imc_lane functional mode

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

set sample_period 7.5
set setup_uncertainty 0.225
source $project_root/constraints/imc_lane/clocks.sdc

# Hold test_mode and scan_en low in mission mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $project_root/constraints/imc_lane/memories.sdc
source $project_root/constraints/imc_lane/ports.sdc
source $project_root/constraints/imc_lane/scan.sdc
