# imc_lane abstract and timing models

source $::env(COMMON_FLOW_DIR)/open.tcl

set views $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
file mkdir $views

# Write the LEF abstract
if {$::env(VIEW) eq "lef"} {
  read_db $::env(LANE_BUILD)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/imc_lane.lef
  puts "views: wrote $views/imc_lane.lef from $stage"
  exit
}

# Copy the constraints without set_driving_cell, whose cell the model would count into every arc
# from a port. The copy keeps the tree of files, since func.sdc reads the others from the project's root.
set corner $::env(VIEW)
set copy_root $views/constraints_$corner
file mkdir $copy_root/constraints/imc_lane
set dropped 0
foreach source [glob $::env(PROJECT_DIR)/constraints/imc_lane/*.sdc] {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set kept [lmap line $lines {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
  incr dropped [expr {[llength $lines] - [llength $kept]}]
  set file [open $copy_root/constraints/imc_lane/[file tail $source] w]
  puts -nonewline $file [join $kept \n]
  close $file
}
if {$dropped == 0} {
  error "views: the constraints hold no set_driving_cell to drop"
}
puts "views: dropped $dropped set_driving_cell lines from the constraints' copy"

# Write the timing model of one corner, the only corner of this session, so that its arcs
# are that corner's alone.
open_stage $::env(LANE_BUILD)/$stage.odb [list $corner]
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FASTROUTE_TCL)
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage ne "5_place"}]
set ::env(PROJECT_DIR) $copy_root
read_constraints $copy_root/constraints/imc_lane/[file tail $::env(SDC_FILE)]
write_timing_model -library_name imc_lane_$corner -cell_name imc_lane $views/imc_lane_$corner.lib
puts "views: wrote $views/imc_lane_$corner.lib from $stage"
