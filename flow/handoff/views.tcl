# Hand-off abstract and timing models

source $::env(COMMON_FLOW_DIR)/open.tcl

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Write the LEF abstract
if {$::env(HANDOFF_VIEW) eq "lef"} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff: wrote $out/$design.lef from $::env(HANDOFF_DB)"
  exit
}

# Copy the constraints without set_driving_cell, whose cell the model would count into every arc
# from a port, the clock port's too. The copy keeps the tree of files, since the mode's file reads
# the others from the project's root.
set corner $::env(HANDOFF_VIEW)
set copy_root $::env(HANDOFF_WORK)/constraints_$corner
file mkdir $copy_root/constraints/$design
set dropped 0
foreach source [glob $::env(PROJECT_DIR)/constraints/$design/*.sdc] {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set kept [lmap line $lines {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
  incr dropped [expr {[llength $lines] - [llength $kept]}]
  set file [open $copy_root/constraints/$design/[file tail $source] w]
  puts -nonewline $file [join $kept \n]
  close $file
}
if {$dropped == 0} {
  error "handoff: the constraints of $design hold no set_driving_cell to drop"
}
puts "handoff: dropped $dropped set_driving_cell lines from the constraints' copy"

# Write the timing model of one corner, the only corner of this session, so that its arcs
# are that corner's alone
open_stage $::env(HANDOFF_DB) [list $corner]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(PROJECT_DIR) $copy_root
read_constraints $copy_root/constraints/$design/func.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "handoff: wrote $out/${design}_$corner.lib from $::env(HANDOFF_DB)"
