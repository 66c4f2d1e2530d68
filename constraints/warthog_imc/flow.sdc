# warthog_imc flow constraints

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

set sample_period 7.5
set sample_setup_uncertainty 0.225
set fabric_period 10.0
set fabric_setup_uncertainty 0.3
source $project_root/constraints/warthog_imc/clocks.sdc
source $project_root/constraints/warthog_imc/crossings.sdc

source $project_root/constraints/warthog_imc/memories.sdc
source $project_root/constraints/warthog_imc/ports.sdc
source $project_root/constraints/warthog_imc/reset.sdc
source $project_root/constraints/warthog_imc/scan.sdc

# Leave test_mode and scan_en free, so that the flow buffers their nets and repairs the hold of the shift paths. The sign-off modes hold them by case analysis.
set_input_delay {*}$sample_outside -max $scan_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {test_mode scan_en}]
