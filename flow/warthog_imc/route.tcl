# Top detailed route and fill

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl
open_stage $::env(TOP_BUILD)/5_groute.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  read_guides $::env(TOP_BUILD)/5_groute.guide
}

# Route in detail on the global route's layers
set route_arguments [list -output_drc $reports/6_route_drc.rpt -output_maze $reports/6_route_maze.log -verbose 1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations"

# Repair the antennas that the detailed wires still break, and route the repaired nets again
check_antennas -report_file $reports/6_route_antennas.txt
set antennas [ant::antenna_violation_count]
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  puts "route: antenna round $round on $antennas nets"
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
  check_antennas -report_file $reports/6_route_antennas.txt
  set antennas [ant::antenna_violation_count]
}
puts "route: $antennas antenna violations, $violations router violations"

# Fill the rows
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_utilization "after routing"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(TOP_BUILD)/6_route.odb
write_def $::env(TOP_BUILD)/6_route.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/6_route.v
puts "route: wrote $::env(TOP_BUILD)/6_route.def and $::env(TOP_BUILD)/6_route.v"
