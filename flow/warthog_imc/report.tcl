# Top extraction and timing at one corner

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/clocks.tcl
source $::env(TOP_FLOW_DIR)/ports.tcl

# Load one corner alone, as sign-off does, so that no figure mixes corners
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
open_stage $::env(TOP_BUILD)/$stage.odb [list $corner]
set ::env(SRAM_NAME) RM_IHPSG13_1P_256x64_c2_bm_bist

# Extract with the platform's nominal rules and scale the capacitance to the corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set factor [wire_capacitance_factor $corner]
adjust_rc -gndc_factor $factor -cc_factor $factor
write_spef $::env(TOP_BUILD)/${stage}_$corner.spef
read_spef $::env(TOP_BUILD)/${stage}_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/warthog_imc/func.sdc

# Summarize setup, hold and the trees
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set summary [open $reports/${stage}_$corner.txt w]
foreach clock {clk_sample clk_fabric} {
  set lines [clock_summary $clock $corner 10]
  lappend lines [hold_summary $clock $corner]
  lappend lines {*}[clock_tree_summary $clock $corner]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
}
foreach line [port_group_summary $corner] {
  puts $line
  puts $summary $line
}
close $summary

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
