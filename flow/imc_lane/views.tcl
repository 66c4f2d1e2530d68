# imc_lane early abstract

source $::env(COMMON_FLOW_DIR)/open.tcl

set views $::env(LANE_BUILD)/views
file mkdir $views

# Write the LEF abstract of the placed partition
if {$::env(VIEW) eq "lef"} {
  read_db $::env(LANE_BUILD)/5_place.odb
  write_abstract_lef -bloat_occupied_layers $views/imc_lane.lef
  puts "views: wrote $views/imc_lane.lef"
  exit
}

# Write the timing model of one corner, the only corner of this session, so that its arcs
# are that corner's alone.
set corner $::env(VIEW)
open_stage $::env(LANE_BUILD)/5_place.odb [list $corner]
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Drop the clock port's driving cell and source latency, which the model would count into every arc.
set_drive 0 [get_ports clk_sample]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name imc_lane_$corner -cell_name imc_lane $views/imc_lane_$corner.lib
puts "views: wrote $views/imc_lane_$corner.lib"
