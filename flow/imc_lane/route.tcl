# imc_lane detailed route and fill

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(LANE_BUILD)/7_groute.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
if {![grt::have_routes]} {
  read_guides $::env(LANE_BUILD)/7_groute.guide
}

# Route in detail on the global route's layers, the cells' Metal1 pins reached from Metal2
set route_arguments [list -output_drc $reports/8_route_drc.rpt -output_maze $reports/8_route_maze.log -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"

# Repair the antennas that the detailed wires still break, and route the repaired nets again
check_antennas -report_file $reports/8_route_antennas.txt
set antennas [ant::antenna_violation_count]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  puts "route: antenna round $round on $antennas nets"
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $reports/8_route_antennas.txt
  set antennas [ant::antenna_violation_count]
}
puts "route: $antennas antenna violations, $violations router violations"

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_utilization "after routing"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(LANE_BUILD)/8_route.odb
write_def $::env(LANE_BUILD)/8_route.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LANE_BUILD)/8_route.v
puts "route: wrote $::env(LANE_BUILD)/8_route.def and $::env(LANE_BUILD)/8_route.v"
