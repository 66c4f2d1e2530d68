# imc_lane flow constraints

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

set sample_period 7.5
set setup_uncertainty 0.225
source $project_root/constraints/imc_lane/clocks.sdc

source $project_root/constraints/imc_lane/memories.sdc
source $project_root/constraints/imc_lane/ports.sdc
source $project_root/constraints/imc_lane/scan.sdc

# Leave test_mode and scan_en free, so that the flow buffers their nets and repairs the hold of the shift paths. The sign-off modes hold them by case analysis.
set_input_delay {*}$sample_outside -max $scan_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {test_mode scan_en}]
