# imc_lane global route and antenna repair

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(LANE_BUILD)/6_cts.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports

# Run a global route command and return the total overflow of its congestion report
proc routed_overflow {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} {
    error "groute: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> overflow]} {
    return ""
  }
  return $overflow
}

# The partition's abstract carries no antenna values, so the top's wires that land on its input pins
# are not checked against the gates behind them. Guard every input net with a diode beside its gates.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
detailed_placement
puts "groute: $diodes diodes on the gates behind the input ports"

# Time the ports against the tree, its parasitics estimated before the budgets are read. The diodes come
# first, because the estimator stops on nets changed between an estimate and the global route (EST-0104).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Leave the scan enable free while repairing, so that the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

# Route globally
set overflow [routed_overflow {global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/7_groute_congestion_first.rpt}]
puts "groute: first route, total overflow $overflow"
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [lindex [clock_summary clk_sample $corner 0] 0]
  puts [hold_summary clk_sample $corner]
}

# Repair slew and capacitance on the routed wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup, then hold, on the routed wires, with a second setup pass as at the tree. The first
# pass may change a cell's footprint, since a single-drive gate on a long wire (an xnor2_1 at 1.1 ns
# of slew on the tap bypass path) can only be sized up that way; the incremental route legalizes it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Keep the pass's buffer chains: removing them took the tap bypass paths from -0.080 to -1.132 ns
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint \
  -sequence $::env(SETUP_SEQUENCE_UNBUFFERED) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Route the repaired placement again from the start, since only a whole route reports its congestion
set overflow [routed_overflow {global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/7_groute_congestion.rpt}]
if {$overflow eq ""} {
  error "groute: the whole route printed no congestion report"
}
puts "groute: repaired placement, total overflow $overflow"
estimate_parasitics -global_routing
puts [lindex [clock_summary clk_sample slow 0] 0]

# Repair again on the new wires, which differ from the incremental ones on the longest paths. The
# incremental route writes its report only where congestion is left.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint \
  -sequence $::env(SETUP_SEQUENCE_UNBUFFERED) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
file delete $reports/7_groute_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion_repair.rpt
set markers 0
if {[file exists $reports/7_groute_congestion_repair.rpt]} {
  set file [open $reports/7_groute_congestion_repair.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
}
puts "groute: $markers overflow markers after the second repair"
set overflow [expr {max($overflow, $markers)}]

# Repair antennas with a margin on the ratio, since detailed routing lengthens some wires. This comes
# after the whole route, which would drop the jumpers that the repair puts into the guides.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas
set antennas [ant::antenna_violation_count]
puts "groute: $antennas nets break the antenna rules after repair"
estimate_parasitics -global_routing

# Report the timing at both corners
set summary [open $reports/7_groute_timing.txt w]
foreach corner $::env(CORNERS) {
  foreach line [concat [clock_summary clk_sample $corner 10] [list [hold_summary clk_sample $corner]]] {
    puts $line
    puts $summary $line
  }
}
puts $summary "groute: total overflow $overflow, $antennas antenna violations"
close $summary
report_checks -path_delay max -corner slow -path_group clk_sample -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/7_groute_paths.txt
report_utilization "after global route"

# Go on to detailed routing only without overflow and within the slack floor of met
set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
write_guides $::env(LANE_BUILD)/7_groute.guide
if {$overflow > 0 || $worst < $::env(GROUTE_SLACK_FLOOR)} {
  write_def $::env(LANE_BUILD)/7_groute_failed.def
  write_stage $::env(LANE_BUILD)/7_groute_failed.odb
  puts [format "groute: FAIL: overflow %d, worst setup slack %.3f ns at slow (floor %.3f ns)" $overflow $worst $::env(GROUTE_SLACK_FLOOR)]
  exit 1
}
puts [format "groute: pass: no overflow, worst setup slack %.3f ns at slow" $worst]
write_def $::env(LANE_BUILD)/7_groute.def
write_stage $::env(LANE_BUILD)/7_groute.odb
