# imc_lane stage report at one corner

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/clocks.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

# Load one corner alone, as sign-off does, so that no figure mixes corners
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
open_stage $::env(LANE_BUILD)/$stage.odb [list $corner]

# Extract the routed database with the platform's nominal rules and scale the capacitance to the corner,
# or estimate the placed one, ahead of the constraints, whose port budgets follow the tree as timed here
if {[info exists ::env(REPORT_SPEF)]} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factor [wire_capacitance_factor $corner]
  adjust_rc -gndc_factor $factor -cc_factor $factor
  write_spef $::env(REPORT_SPEF)
  read_spef $::env(REPORT_SPEF)
  puts "report: extracted $::env(REPORT_SPEF)"
} else {
  source $::env(FASTROUTE_TCL)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Summarize setup, hold and the clock tree
set lines [clock_summary clk_sample $corner 10]
lappend lines [hold_summary clk_sample $corner]
lappend lines {*}[clock_tree_summary clk_sample $corner]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
set summary [open $reports/${stage}_$corner.txt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
report_utilization $stage

# Keep the worst paths and the electrical violations
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
  > $reports/${stage}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
  > $reports/${stage}_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${corner}_electrical.txt
set file [open $reports/${stage}_${corner}_electrical.txt]
set violations [regexp -all -line {VIOLATED} [read $file]]
close $file
puts "report: $violations electrical violations at $corner"
