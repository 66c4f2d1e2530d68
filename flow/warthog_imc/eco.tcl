# Top ECO on the routed database

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl
source $::env(TOP_FLOW_DIR)/tree.tcl
source $::env(TOP_FLOW_DIR)/eco_edits.tcl

# One pass of the ECO on a routed stage. The first pass starts from the detailed route, the second from the
# first's result with its own extraction, since the first repairs with new nets that have no wires yet.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
open_stage $::env(TOP_BUILD)/$input.odb
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the routed database's SPEF of each corner, extracted in sessions of their own: extraction in this
# session would leave wires that the detailed router refuses (DRT-1010)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_BUILD)/${input}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set test_ports [get_ports {test_mode scan_en}]
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    puts [lindex [clock_summary $clock $corner 0] 0]
    puts [hold_summary $clock $corner]
  }
}

# Record where every instance stands, so that the nets of moved and new cells can be routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The sample tree's sinks at the slow corner, a partition's with its shortest and longest inner clock path
set sample_root [$block findNet clk_sample]
set fabric_root [$block findNet clk_fabric]
set lane_view [lsearch -inline $::env(SLOW_LIB_FILES) *imc_lane_slow.lib]
set inner_ranges [dict create imc_lane [list [liberty_clock_tree_path $lane_view min] [liberty_clock_tree_path $lane_view max]]]
proc report_sample_spread {label} {
  lassign [clock_sink_spread $::sample_root $::inner_ranges] earliest latest
  puts [format "eco: clk_sample sinks %s: from %.3f ns at %s to %.3f ns at %s, spread %.3f ns at slow" $label \
    {*}$earliest {*}$latest [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  return [lindex $latest 0]
}
set latest [report_sample_spread "as routed"]

# Put sinks that hang on inner tree nets behind leaf buffers of their own, and give a larger driver, or a buffer
# beside its sinks, to each clock net whose sinks' slew at slow exceeds 0.19 ns (0.15 ns at typical, where sign-off
# judges it; the typical slew of the tree's pins is about 0.8 times the slow one).
puts "eco: [isolate_clock_sinks $sample_root sg13g2_buf_8] sample leaf buffers for sinks on inner nets"
puts "eco: [isolate_clock_sinks $fabric_root sg13g2_buf_8] fabric leaf buffers for sinks on inner nets"
puts "eco: [upsize_slow_clock_leaves [list $sample_root $fabric_root] 0.19] clock drivers resized"

# Balance the partitions' clock pins among themselves first, towards the latest. A first pass
# plans chains with the delays that such cells show on routed wires in the strip; the second resizes the routed
# chains, timed on their wires, and adds cells only to a pin still far off.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach inst [$block getInsts] {
  if {[regexp {^clkdelay_([0-9]+)$} [$inst getName] -> number] && $number > $::clock_delay_cells} {
    set ::clock_delay_cells $number
  }
}
set routed_stages {{sg13g2_dlygate4sd3_1 0.80} {sg13g2_dlygate4sd1_1 0.30} {sg13g2_buf_2 0.20}}
if {$input eq "6_route"} {
  puts "eco: [balance_partition_pins $lanes $routed_stages 0.05] delay cells for the partitions' clock pins"
} else {
  tune_partition_pins $lanes 0.04
  puts "eco: [balance_partition_pins $lanes $routed_stages 0.15] delay cells for the partitions' clock pins"
}

# Keep every register and SRAM leaf between 0.30 ns before the latest partition sink and that sink, so that the
# spread stays well within the 0.6 ns of the sample domain. The anchor is the latest partition pin with its longest
# inner path, since the partitions are balanced onto that pin. A partition's own leaf is left out here (its inner
# delay is taken as far out of the window).
set lane_late [dict create imc_lane [lindex [dict get $inner_ranges imc_lane] 1]]
set anchor [expr {[tcl::mathfunc::max {*}[dict values [partition_pin_arrivals $lanes]]] + [dict get $lane_late imc_lane]}]
puts [format "eco: latest partition sink %.3f ns at slow, leaves kept from %.3f ns to it" $anchor [expr {$anchor - 0.30}]]

# Trim late leaves and delay early ones in rounds, timed again after each, since a delay cell ahead of a long
# wire sharpens the slew into the leaf's driver and the leaf then comes out earlier than the cell's own delay says.
# An early leaf is judged by its earliest sink and delayed only as far as its latest sink stays under the anchor.
set delay_stages {{sg13g2_dlygate4sd3_1 0.75} {sg13g2_dlygate4sd1_1 0.22} {sg13g2_buf_2 0.13}}
set lane_never_late [dict create imc_lane -100.0]
set lane_never_early [dict create imc_lane 100.0]
for {set round 0} {$round < 3} {incr round} {
  trim_late_leaves $sample_root $lane_never_late $anchor 0.02
  balance_early_leaves $sample_root $lane_never_early $delay_stages [expr {$anchor - 0.30}] $anchor 0.05
}
report_sample_spread "balanced, new nets without wires"

# Buffer each long wire whose driver's slew at slow exceeds 1.8 ns, against the limit of 2.5 ns
puts "eco: [buffer_slow_drivers 1.8 sg13g2_buf_8] long wires buffered"

# Repair slew and load, then setup in the functional mode and hold with the test ports free. The repair sees new
# nets without wires, and the routed setup came out about 0.1 ns below its figure: aim 0.15 ns above zero.
# The second pass only sizes and swaps: rebuffering a net that the first pass changed found its global route
# short of a pin (RSZ-0074), and repairing again after that crashed (run T15).
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports
if {$input eq "6_route"} {
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_gate_cloning -verbose
} else {
  puts "eco: [repair_leaving_out {repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_gate_cloning -sequence sizeup,swap -verbose}] nets held in setup repair"
}
unset_case_analysis $test_ports
puts "eco: [repair_leaving_out {repair_timing -hold -hold_margin 0.05 -verbose}] nets held in hold repair"

# Hold of the shift mode. It times the bridge's crossings from clk_fabric into clk_sample, since the tester drives
# both clocks from one source: the scan flops' D pins keep their hold check under scan_en, and the sample tree's
# insertion is about 2.8 ns longer than the fabric tree's at slow. Time them here as in that mode and repair them.
unset_path_exceptions -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_case_analysis 1 $test_ports

# The reset bypass of that mode takes rst_sample_n straight to the sample registers, timed as the shift
# mode's constraints time it.
source /opt/signoff/sdc.tcl
unset_path_exceptions -hold -from [get_ports rst_sample_n]
set_input_delay {*}[at_mean_arrival clk_sample] -min 0.0 [get_ports rst_sample_n]
foreach corner $::env(CORNERS) {
  puts "shift mode, [hold_summary clk_sample $corner]"
}
puts "eco: [repair_leaving_out {repair_timing -hold -hold_margin 0.05 -verbose}] nets held in hold repair"
foreach corner $::env(CORNERS) {
  puts "shift mode after repair, [hold_summary clk_sample $corner]"
}
unset_case_analysis $test_ports
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_ports rst_sample_n]

# Repair the slew that hold buffers leave at pins with tight limits, such as the SRAMs' 0.6 ns
puts "eco: [repair_leaving_out {repair_design -slew_margin 20 -cap_margin 20}] nets held in slew repair"
report_sample_spread "after repair"

# Free the long-wire buffers: global_connect passes over cells kept from repair, and their supply pins stayed open
foreach inst [$block getInsts] {
  if {[string match long_wire_buffer_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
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
dict for {name net} $::rejoined_nets {
  dict set touched $name $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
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
puts "eco: $antennas antenna violations, $violations router violations"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
report_utilization "after the ECO"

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
puts "eco: wrote $::env(TOP_BUILD)/$output.def and $::env(TOP_BUILD)/$output.v"
