# Top: last fixes on the routed database after the two ECO passes, each edit by rule, with only the touched nets
# routed again
#
# - An antenna that the repair's diodes do not reach: a net driven by a partition's output, whose abstract carries
#   no diffusion, into a top gate. Its diodes land where the placement has room, and the router joins them only
#   through a higher metal than the long wire's. A buffer at the partition's pin drives the long wire from its
#   own diffusion and leaves the partition's pin a short wire.
# - Setup and recovery: on each path into clk_sample with less than 0.15 ns of slack at slow (setup_margin), a driver
#   whose output slew exceeds 0.45 ns (slew_limit) drives a long wire; a buffer beside it takes its loads. The reset
#   synchronizer's leaf, balanced later, left a reset path through buf_1 fanout buffers 0.03 ns short (run T17).
# - Clock: a balancing delay cell whose output slew exceeds 0.5 ns at slow (clock_slew_limit) drives a long wire;
#   a buffer beside it takes its loads.
# - SRAM outputs that drive more than 38.4 fF, 60% of the macro's 64 fF limit: a buffer beside the pin.
# - SRAM inputs listed in sram_pin_diodes.txt, whose inner wires the stricter antenna deck counts: a diode beside
#   the pin.

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl
source $::env(TOP_FLOW_DIR)/tree.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

set input $::env(FIX_INPUT)
set output $::env(FIX_OUTPUT)
set setup_margin 0.15
set slew_limit 0.45
set buffer_master sg13g2_buf_8
open_stage $::env(TOP_BUILD)/$input.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_BUILD)/${input}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    puts [join [clock_summary $clock $corner 5] \n]
    puts [hold_summary $clock $corner]
  }
}

# Record where every instance stands, so that the nets of moved and new cells can be routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set master [[ord::get_db] findMaster $buffer_master]
if {$master eq "NULL"} {
  error "fix: no master $buffer_master"
}

# Put a buffer on a net: it takes every load of the driver and stands at the point given
proc insert_driver_buffer {net driver name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::master $name]
  set far [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $far
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  set width [$::master getWidth]
  set height [$::master getHeight]
  $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The output driver of a net, or "" when none is a cell's output
proc net_output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Antennas: the nets that the routed database breaks, read from the checker's report
remove_fillers
global_route -start_incremental
check_antennas -report_file $reports/${output}_antennas_before.txt
set file [open $reports/${output}_antennas_before.txt]
set antenna_nets [regexp -all -line -inline {^Net: (\S+)} [read $file]]
close $file
set partition_buffers 0
foreach {line name} $antenna_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "fix: antenna report names net $name, which the database does not hold"
  }
  set driver [net_output_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "BLOCK"} {
    puts "fix: antenna net $name has no partition driver; left to the antenna repair"
    continue
  }
  # The repair's diodes on the net stand where no wire at or below the failing layer reaches the gate: remove them
  set removed 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  puts "fix: $removed diodes removed from $name"
  # A point 4 um outside the partition's edge nearest to the pin
  lassign [$driver getAvgXY] found x y
  set box [[$driver getInst] getBBox]
  set gap [database_units 4.0]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
  set buffer [insert_driver_buffer $net $driver "partition_output_buffer_[incr partition_buffers]" $bx $by]
  puts [format "fix: antenna net %s from %s/%s: buffer %s at (%.2f, %.2f) um" $name [[$driver getInst] getName] \
    [[$driver getMTerm] getName] [$buffer getName] [microns $bx] [microns $by]]
}
puts "fix: $partition_buffers partition outputs buffered for antennas"

# SRAM inputs listed for a diode beside their pin, 3 um outside the SRAM's nearest edge
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_diodes 0
set file [open $::env(TOP_FLOW_DIR)/sram_pin_diodes.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "fix: no connected pin $inst_name/$pin_name for a diode"
  }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set gap [database_units 3.0]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance dx dy
  set diode [odb::dbInst_create $block $diode_master "sram_pin_diode_[incr sram_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {$dx - [$diode_master getWidth] / 2}] [expr {$dy - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  puts [format "fix: diode %s on %s beside %s/%s at (%.2f, %.2f) um" [$diode getName] [$net getName] $inst_name $pin_name \
    [microns $dx] [microns $dy]]
}
close $file
puts "fix: $sram_diodes SRAM pin diodes"

# Setup: slow drivers on the paths short of the margin, found with the routed parasitics
set slow_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -to [get_clocks clk_sample] -corner slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $slow_nets [$net getName]]} {
      dict set slow_nets [$net getName] [list $net $iterm $slew [get_property $path_end slack]]
    }
  }
}
set stage_buffers 0
dict for {name item} $slow_nets {
  lassign $item net driver slew slack
  lassign [$driver getAvgXY] found x y
  set buffer [insert_driver_buffer $net $driver "slow_stage_buffer_[incr stage_buffers]" $x $y]
  puts [format "fix: %s/%s drives %s at %.3f ns on a path of %.3f ns slack: buffer %s beside it" \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $name $slew $slack [$buffer getName]]
}
puts "fix: $stage_buffers slow stages buffered"

# Clock: a balancing delay cell whose output slew exceeds 0.5 ns at slow drives a long wire, and so delays its
# branch beyond what the balancing chose (0.65 ns in one branch); a buffer beside it takes its loads. Other tree
# cells stay as balanced, since a buffer there would make an early branch earlier.
set clock_slew_limit 0.5
set clock_buffers 0
set clock_nets {}
set queue [list [$block findNet clk_sample] [$block findNet clk_fabric]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set cell_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([regexp {^sg13g2_(buf|dlygate)} $cell_name] ||
        ([string match sg13g2_slgcp* $cell_name] && [[$iterm getMTerm] getName] eq "CLK"))} {
      foreach next [[$iterm getInst] getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          lappend clock_nets [$next getNet]
          lappend queue [$next getNet]
        }
      }
    }
  }
}
foreach net [lsort -unique $clock_nets] {
  set driver [net_output_driver $net]
  if {$driver eq "" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  if {$pin eq ""} {
    error "fix: no timing pin for [$inst getName]/[[$driver getMTerm] getName]"
  }
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set buffer [insert_driver_buffer $net $driver "clock_slew_buffer_[incr clock_buffers]" $x $y]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts [format "fix: clock cell %s drives %s at %.3f ns: buffer %s beside it" [$inst getName] [$net getName] $slew [$buffer getName]]
}
puts "fix: $clock_buffers clock stages buffered"

# Clock sinks: a larger driver, or a buffer beside the sinks, for each clock net whose sinks see more than 0.19 ns
# of slew at slow, as in the ECO. The ECO's own antenna diodes and detours raised one leaf's to 0.213 ns after its
# check (run T16).
puts "fix: [upsize_slow_clock_leaves [list [$block findNet clk_sample] [$block findNet clk_fabric]] 0.19] clock drivers resized"

# SRAM outputs: a buffer 5 um outside the macro's nearest edge takes the loads of a pin over 38.4 fF, 60% of the
# macro's 64 fF limit, since sign-off's extraction with the diodes gave one such pin 70 fF where this one gives less
set sram_load_limit [expr {0.6 * 0.064e-12}]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    set load [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
    if {$load <= $sram_load_limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set step [database_units 5.0]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set buffer [insert_driver_buffer $net $iterm "sram_output_buffer_[incr sram_buffers]" $bx $by]
    puts [format "fix: %s/%s drives %.1f fF: buffer %s beside it" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$load * 1e15}] [$buffer getName]]
  }
}
puts "fix: $sram_buffers SRAM outputs buffered"
unset_case_analysis $test_ports

# Hold: a hold delay cell on a path within 0.25 ns of setup at slow is taken out where the hold slack at fast
# through it, less its own delay there, stays above 0.15 ns. This is judged with the test ports free, so that
# the scan paths count as well. Hold repair placed these cells before the routed
# clocks; one on adc_valid kept 0.63 ns on a path that flat timing across the hierarchy finds 0.2 ns shorter.
set hold_setup_margin 0.25
set hold_keep 0.15
set rejoined [dict create]
set hold_removed 0
foreach cell [get_cells -quiet hold*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set cell_in [$inst findITerm A]
  set cell_out [$inst findITerm X]
  set in_net [$cell_in getNet]
  set out_net [$cell_out getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set x_pin [get_pins -of_objects $cell -filter "direction == output"]
  set a_pin [get_pins -of_objects $cell -filter "direction == input"]
  set setup [get_property $x_pin slack_max]
  set hold [get_property $x_pin slack_min]
  set values [list $setup $hold [get_property $x_pin arrival_min_rise] [get_property $a_pin arrival_min_rise]]
  if {[lsearch -not [lmap value $values {expr {[string is double -strict $value] && abs($value) < 1e3}}] 1] >= 0} {
    continue
  }
  set own [expr {[lindex $values 2] - [lindex $values 3]}]
  if {$setup >= $hold_setup_margin || $hold - $own <= $hold_keep} {
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $cell_out} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  puts [format "fix: hold cell %s out: setup %.3f ns, hold %.3f ns with %.3f ns of its own" [$inst getName] $setup $hold $own]
  dict set rejoined [$in_net getName] $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr hold_removed
}
puts "fix: $hold_removed hold cells taken out"

# Give a hold cell that the rule above keeps the fastest delay master that still leaves 0.15 ns of hold at fast,
# on the same paths within 0.25 ns of setup. The dlygate4sd3 on adc_valid kept 0.19 ns of setup by the views and
# missed by 0.006 ns in flat timing across the hierarchy (runs T18a and T18). A cell right behind an input port
# may keep 0.05 ns, since its port's budget counts from the mean clock arrival, which flat timing places later
# than the views, at fast as well.
set port_hold_keep 0.05
set faster_hold_cell [dict create sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} \
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}]
set hold_resized 0
foreach cell [get_cells -quiet hold*] {
  set inst [sta::sta_to_db_inst $cell]
  set old [$inst getMaster]
  if {![dict exists $faster_hold_cell [$old getName]]} {
    continue
  }
  set x_pin [get_pins -of_objects $cell -filter "direction == output"]
  set setup [get_property $x_pin slack_max]
  set hold [get_property $x_pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e3 || abs($hold) > 1e3
      || $setup >= $hold_setup_margin} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set keep [expr {$in_net ne "NULL" && [llength [$in_net getBTerms]] > 0 ? $port_hold_keep : $hold_keep}]
  foreach name [dict get $faster_hold_cell [$old getName]] {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set new_setup [get_property $x_pin slack_max]
    set new_hold [get_property $x_pin slack_min]
    if {$new_hold > $keep && $new_setup > $setup} {
      puts [format "fix: hold cell %s from %s to %s: setup %.3f to %.3f ns, hold %.3f to %.3f ns" [$inst getName] \
        [$old getName] $name $setup $new_setup $hold $new_hold]
      incr hold_resized
      break
    }
    $inst swapMaster $old
  }
}
puts "fix: $hold_resized hold cells given a faster master"

# Setup misses left after the rules above: a slower master for a balancing delay cell that clocks the capturing
# register's leaf alone, where the leaf's latest sink stays under the latest partition sink and hold at fast keeps
# 0.05 ns on every register of the leaf. The ECO's sizing left two paths into u_avg_store.target_shifted 0.03 ns
# short from a launch leaf that balancing had delayed (run T17).
set lane_view [lsearch -inline $::env(SLOW_LIB_FILES) *imc_lane_slow.lib]
set lane_latest [expr {[tcl::mathfunc::max {*}[lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  get_property [sta::find_pin $lane/clk_sample] arrival_max_rise}]] + [liberty_clock_tree_path $lane_view max]}]
set skew_swaps 0
set_case_analysis 0 $test_ports
# Take the endpoints' names first, since a swap leaves the found paths stale
set short_endpoints [lmap path_end [find_timing_paths -path_delay max -to [get_clocks clk_sample] -corner slow \
    -group_path_count 100 -endpoint_path_count 1 -slack_max 0.02 -sort_by_slack] {
  get_full_name [get_property $path_end endpoint]}]
foreach endpoint_name $short_endpoints {
  set endpoint [sta::sta_to_db_pin [sta::find_pin $endpoint_name]]
  if {$endpoint eq "NULL" || $endpoint eq ""} {
    continue
  }
  set clock_pin [[$endpoint getInst] findITerm CLK]
  if {$clock_pin eq "NULL" || [set leaf [$clock_pin getNet]] eq "NULL"} {
    continue
  }
  set registers [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] && [is_clock_sink $iterm] ? [$iterm getInst] : [continue]}}]
  set endpoint_pin [sta::find_pin "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]"]
  set slack [get_property $endpoint_pin slack_max]
  foreach step {1 2 3} {
    if {$slack >= 0.02} {
      break
    }
    set swapped ""
    foreach inst [leaf_own_delay_cells $leaf] {
      set old [$inst getMaster]
      if {![dict exists $::slower_clock_cell [$old getName]]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $::slower_clock_cell [$old getName]]]
      set late [tcl::mathfunc::max {*}[lmap register $registers {get_property [sta::find_pin [$register getName]/CLK] arrival_max_rise}]]
      set hold [tcl::mathfunc::min {*}[lmap register $registers {
        set data [sta::find_pin [$register getName]/D]
        expr {$data eq "" ? 1.0 : [get_property $data slack_min]}}]]
      set new_slack [get_property $endpoint_pin slack_max]
      if {$late <= $lane_latest && $hold >= 0.05 && $new_slack > $slack} {
        set swapped $inst
        puts [format "fix: %s from %s to %s for %s: setup %.3f to %.3f ns, hold on the leaf %.3f ns at fast" [$inst getName] \
          [$old getName] [[$inst getMaster] getName] [[$endpoint getInst] getName] $slack $new_slack $hold]
        incr skew_swaps
        set slack $new_slack
        break
      }
      $inst swapMaster $old
    }
    if {$swapped eq ""} {
      break
    }
  }
}
unset_case_analysis $test_ports
puts "fix: $skew_swaps balancing cells made slower for setup"

# Legalize with every unchanged cell locked, so that only the new cells move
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
global_connect
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts [format "fix: %s placed at (%.2f, %.2f) um" [$inst getName] {*}[lmap v [$inst getLocation] {microns $v}]]
  }
}

# Destroy the wires of every net on a new or moved cell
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
dict for {name net} $rejoined {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the changed nets, then the antennas, up to five rounds, and fill again
set route_arguments [list -output_drc $reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $reports/${output}_antennas.txt
set antennas [ant::antenna_violation_count]
for {set round 1} {$antennas > 0 && $round <= 5} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/${output}_antennas.txt
  set antennas [ant::antenna_violation_count]
}
set violations [drt::detailed_route_num_drvs]
puts "fix: $antennas antenna violations, $violations router violations"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_utilization "after the fixes"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(TOP_BUILD)/$output.odb
write_def $::env(TOP_BUILD)/$output.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/$output.v
puts "fix: wrote $::env(TOP_BUILD)/$output.def and $::env(TOP_BUILD)/$output.v"
