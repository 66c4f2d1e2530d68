# Top ECO on the routed database

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(TOP_BUILD)/6_route.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the routed database's SPEF of each corner, extracted in sessions of their own: extraction in this
# session would leave wires that the detailed router refuses (DRT-1010)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_BUILD)/6_route_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set test_ports [get_ports {test_mode scan_en}]
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    puts [lindex [clock_summary $clock $corner 0] 0]
    puts [hold_summary $clock $corner]
  }
}

# Record where every instance stands, so that the nets of moved and new cells can be routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and load, then setup in the functional mode and hold with the test ports free
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the changed nets, then the antennas, up to three rounds, and fill again
set route_arguments [list -output_drc $reports/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $reports/7_eco_antennas.txt
set antennas [ant::antenna_violation_count]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/7_eco_antennas.txt
  set antennas [ant::antenna_violation_count]
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $antennas antenna violations, $violations router violations"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_utilization "after the ECO"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/final.v
puts "eco: wrote $::env(TOP_BUILD)/final.def and $::env(TOP_BUILD)/final.v"
