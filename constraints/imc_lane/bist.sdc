# imc_lane memory BIST mode

# Read the shared files from the project's root, which the flow names when it reads a copy of this file.
set project_root [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : "."}]

set sample_period 7.5
set setup_uncertainty 0.225
source $project_root/constraints/imc_lane/clocks.sdc

# Hold test_mode and scan_en low while BIST runs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $project_root/constraints/imc_lane/memories.sdc

# Hold both collars active, so that the BIST side of each SRAM's pins and the arcs conditioned on A_BIST_MEN are timed alone.
set_case_analysis 1 [get_pins -of_objects $collar_registers -filter "lib_pin_name == Q"]

source $project_root/constraints/imc_lane/ports.sdc
source $project_root/constraints/imc_lane/scan.sdc
