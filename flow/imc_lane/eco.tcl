# imc_lane ECO on the routed database

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(LANE_BUILD)/8_route.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LANE_BUILD)/8_route_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record where every instance stands, so that the nets of moved and new cells can be rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer the long SRAM data nets, whose slew and load the router's detours push over the SRAM's limits.
# The tap SRAM drives its read data 0.3 mm to the filter, which no cell near it can help.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint -verbose
detailed_placement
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
global_route -end_incremental

# Route the changed nets, then the antennas, and fill again
set route_arguments [list -output_drc $reports/9_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $reports/9_eco_antennas.txt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/9_eco_antennas.txt
  set antennas [ant::antenna_violation_count]
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $antennas antenna violations, $violations router violations"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_utilization "after the ECO"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(LANE_BUILD)/9_eco.odb
write_def $::env(LANE_BUILD)/9_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LANE_BUILD)/9_eco.v
puts "eco: wrote $::env(LANE_BUILD)/9_eco.def and $::env(LANE_BUILD)/9_eco.v"
