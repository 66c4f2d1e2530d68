# imc_lane repair and detailed placement

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl

open_stage $::env(LANE_BUILD)/4_gplace.odb
read_constraints $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design -verbose -match_cell_footprint
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the sample clock at the slow corner
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
set summary [open $reports/5_place_timing.txt w]
foreach line [clock_summary clk_sample slow 10] {
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -corner slow -path_group clk_sample -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_place_paths.txt
report_design_area

write_stage $::env(LANE_BUILD)/5_place.odb
