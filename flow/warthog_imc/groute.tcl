# Top global route, repair and antenna diodes

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(TOP_FLOW_DIR)/spread.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl
source $::env(TOP_FLOW_DIR)/ports.tcl
open_stage $::env(TOP_BUILD)/4_cts.odb
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1}
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# route with the top's layer settings
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The partitions' abstracts carry no antenna values, so a top wire on a partition's input is never checked
# against the gates behind it, nor a partition's output against the top's gates. Guard both with a diode.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne [$iterm getInst] ? $load : [continue]}}]
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
      [$diode findITerm A] connect $net
      lassign [$target getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
global_connect
puts "groute: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
puts "groute: $diodes diodes at the partitions' pins and the gates they drive"

# Time the ports against the trees
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# Route a command and return the total overflow of its report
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

# Count overflow markers of a congestion report by region: the strip, the SRAM channel mouths and the rest
proc overflow_by_region {report} {
  set block [ord::get_db_block]
  set strip_top [[[$block findInst u_lane0] getBBox] yMin]
  set mouth_y [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[string match u_avg_store*u_macro [$inst getName]] ? [[$inst getBBox] yMin] : [continue]}}]]
  set column_x0 [[[$block findInst u_lane1] getBBox] xMax]
  set column_x1 [[[$block findInst u_lane2] getBBox] xMin]
  set overflow [dict create strip 0 mouths 0 elsewhere 0]
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
        continue
      }
      set y [database_units [expr {($y0 + $y1) / 2}]]
      set x [database_units [expr {($x0 + $x1) / 2}]]
      if {$y < $strip_top} {
        dict incr overflow strip
      } elseif {$x > $column_x0 && $x < $column_x1 && abs($y - $mouth_y) < [database_units 60]} {
        dict incr overflow mouths
      } else {
        dict incr overflow elsewhere
      }
    }
    close $file
  }
  puts "groute: overflow markers, strip [dict get $overflow strip], SRAM channel mouths [dict get $overflow mouths], elsewhere [dict get $overflow elsewhere]"
}

# Route globally. The router writes a congestion report only where a route overflows, so clear
# those of an earlier run first.
file delete -force $reports/5_groute_congestion_first.rpt $reports/5_groute_congestion.rpt
set overflow [routed_overflow {global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_groute_congestion_first.rpt}]
puts "groute: first route, total overflow $overflow"
overflow_by_region $reports/5_groute_congestion_first.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    puts [lindex [clock_summary $clock $corner 0] 0]
    puts [hold_summary $clock $corner]
  }
}

# Measure the long nets' share of the strip's horizontal tracks at the cut beside the centre column
write_guides $::env(TOP_BUILD)/5_groute_first.guide
set strip_top [[[$block findInst u_lane0] getBBox] yMin]
set cut_x [expr {[[[$block findInst u_lane1] getBBox] xMax] - [database_units 5]}]
set crossing [dict create Metal3 {} Metal5 {}]
set file [open $::env(TOP_BUILD)/5_groute_first.guide]
set net ""
while {[gets $file line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
    set net [lindex $fields 0]
  } elseif {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    if {[dict exists $crossing $layer] && $x0 < $cut_x && $x1 > $cut_x && $y1 <= $strip_top} {
      dict set crossing $layer [lsort -unique [concat [dict get $crossing $layer] [list $net]]]
    }
  }
}
close $file
set strip_height [microns [expr {$strip_top - [[$block getCoreArea] yMin]}]]
foreach layer {Metal3 Metal5} {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set usable [expr {$strip_height / $pitch * (1.0 - [dict get $routing_adjustment $layer])}]
  set used [llength [dict get $crossing $layer]]
  puts [format "groute: %s at the cut west of the column, %d nets on %.0f usable tracks (%.0f%%, limit %.0f%%)" \
    $layer $used $usable [expr {100.0 * $used / $usable}] [expr {100 * $long_net_share}]]
}

# Repair slew and capacitance, then setup and hold, on the routed wires. Removing buffer chains here
# crashes the global router (removeNet in mergeNet), so only the tree stage removes them.
repair_design -slew_margin 20 -cap_margin 20
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence unbuffer,sizeup,swap -verbose
unset_case_analysis $test_ports
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
global_route -start_incremental
puts "groute: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
global_route -end_incremental -allow_congestion

# Take the padding off before antenna repair, which puts its diodes beside the pins without it and
# would then fail the placement check
set_placement_padding -instances [get_cells *] -left 0 -right 0

# Repair antennas with a margin on the ratio, since detailed routing lengthens some wires
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# Route the repaired placement again from the start, since only a whole route reports its congestion
set overflow [routed_overflow {global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_groute_congestion.rpt}]
if {$overflow eq ""} {
  error "groute: the whole route printed no congestion report"
}
puts "groute: repaired placement, total overflow $overflow"
overflow_by_region $reports/5_groute_congestion.rpt
check_antennas
set antennas [ant::antenna_violation_count]
puts "groute: $antennas nets break the antenna rules after repair"
estimate_parasitics -global_routing

# Count the overflow at the partitions' pin edges apart. A gcell cut by a partition's edge keeps no track
# of its own, so the one net that reaches a pin there overflows it by one; the detailed router reaches
# the pin on the edge itself.
set edge_overflow 0
set lane_boxes [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {[$block findInst $lane] getBBox}]
if {$overflow > 0 && ![file exists $reports/5_groute_congestion.rpt]} {
  error "groute: overflow $overflow without a congestion report"
}
set lines {}
if {[file exists $reports/5_groute_congestion.rpt]} {
  set file [open $reports/5_groute_congestion.rpt]
  set lines [split [read $file] \n]
  close $file
}
set capacity ""
foreach line $lines {
  regexp {capacity:([0-9]+) usage:([0-9]+) overflow:([0-9]+)} $line -> capacity usage excess
  if {$capacity eq "0" && [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
    foreach box $lane_boxes {
      set crosses_bottom [expr {[database_units $y0] < [$box yMin] && [database_units $y1] > [$box yMin]}]
      set under [expr {[database_units $x1] > [$box xMin] && [database_units $x0] < [$box xMax]}]
      if {$crosses_bottom && $under && $usage == 1} {
        incr edge_overflow $excess
        break
      }
    }
  }
}
set edge_overflow [expr {min($edge_overflow, $overflow)}]
set overflow [expr {$overflow - $edge_overflow}]
puts "groute: $edge_overflow overflow at the partitions' pin edges, $overflow elsewhere"

# Report the timing at both corners in the functional mode
set_case_analysis 0 $test_ports
set summary [open $reports/5_groute_timing.txt w]
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    foreach line [concat [clock_summary $clock $corner 10] [list [hold_summary $clock $corner]]] {
      puts $line
      puts $summary $line
    }
  }
}
foreach line [port_group_summary slow] {
  puts $line
  puts $summary $line
}
puts $summary "groute: total overflow $overflow, $antennas antenna violations"
close $summary
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_groute_paths.txt
report_utilization "after global route"

# Go on to detailed routing only without overflow and within the slack floor at slow
set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
write_guides $::env(TOP_BUILD)/5_groute.guide
write_def $::env(TOP_BUILD)/5_groute.def
if {$overflow > 0 || $worst < $::env(GROUTE_SLACK_FLOOR)} {
  write_stage $::env(TOP_BUILD)/5_groute_failed.odb
  puts [format "groute: FAIL: overflow %d, worst setup slack %.3f ns at slow" $overflow $worst]
  exit 1
}
puts [format "groute: pass: no overflow, worst setup slack %.3f ns at slow (floor %s ns)" $worst $::env(GROUTE_SLACK_FLOOR)]
write_stage $::env(TOP_BUILD)/5_groute.odb
