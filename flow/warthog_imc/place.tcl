# Top placement

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(TOP_FLOW_DIR)/spread.tcl
open_stage $::env(TOP_BUILD)/2_floorplan.odb
read_constraints $::env(TOP_SDC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Report each clock's setup WNS, TNS and failing endpoints at the slow corner.
proc report_clock_slack {stage} {
  foreach clock {clk_sample clk_fabric} {
    set paths [find_timing_paths -path_group $clock -corner slow -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints (slow)" \
      $stage $clock $worst $total [llength $paths]]
  }
}

# global placement
# Place without timing weights: the resizer inside timing-driven placement stops with RSZ-2008
# (wire step options empty) on this netlist, and the repair after placement closes the paths.
global_placement -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# Put each tie cell that holds a macro pin just outside that pin. Global placement leaves the SRAMs' ties
# wherever the macro pushed them out, some behind the next SRAM, and their nets then cross the SRAMs,
# where no track is free.
set block [ord::get_db_block]
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {[llength $pins] == 0} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [[[lindex $pins 0] getInst] getBBox]
  set offset [database_units 6.0]
  set edges [list [list [expr {abs($x - [$box xMin])}] [expr {$x - $offset}] $y] \
    [list [expr {abs($x - [$box xMax])}] [expr {$x + $offset}] $y] \
    [list [expr {abs($y - [$box yMin])}] $x [expr {$y - $offset}]] \
    [list [expr {abs($y - [$box yMax])}] $x [expr {$y + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance tie_x tie_y
  $inst setLocation $tie_x $tie_y
  incr moved_ties
}
puts "place: $moved_ties tie cells moved beside their macro pins"

# stitch the top's flops into the chains by location, after the partitions
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(TOP_FLOW_DIR)/scan_chains.tcl
set lane_lengths [lane_chain_lengths $::env(LANE_NETLIST) 8]
stitch_top_chains $block 8 $lane_lengths {u_lane0 u_lane1 u_lane2 u_lane3}
estimate_parasitics -placement

# buffer the ports, then repair slew, capacitance and fanout
buffer_ports
repair_design
estimate_parasitics -placement
report_clock_slack gplace
write_stage $::env(TOP_BUILD)/3_1_gplace.odb

# Legalize before timing repair: repair_design drops buffers on wires that cross the partitions, and moving them out later costs 0.5 ns.
puts "place: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
estimate_parasitics -placement

# Repair setup in the functional mode. With test_mode and scan_en free, their paths at 7.5 ns lead the
# repair, though signoff times them only in shift mode at 40 ns; they stay free for the hold repair.
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -max_passes 50
estimate_parasitics -placement
report_clock_slack repair

# legalize, then repair what legalization cost and legalize again
puts "place: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -max_passes 20
unset_case_analysis $test_ports
puts "place: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# report area and timing
report_design_area
report_clock_slack place
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 2
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $::env(TOP_BUILD)/3_place.odb
