# imc_lane global placement and scan stitching

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl

open_stage $::env(LANE_BUILD)/3_pdn.odb
read_constraints $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Buffer the ports
buffer_ports

# Place globally, timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the chains on the placed flops
stitch_scan_chains $block $::env(SCAN_CHAINS)
global_connect

estimate_parasitics -placement
report_design_area
write_stage $::env(LANE_BUILD)/4_gplace.odb
