# Top clock trees and timing repair

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(TOP_FLOW_DIR)/spread.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/clocks.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl
source $::env(TOP_FLOW_DIR)/tree.tcl

open_stage $::env(TOP_BUILD)/3_place.odb
read_constraints $::env(TOP_SDC)
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1}
set block [ord::get_db_block]
set ::env(SRAM_NAME) RM_IHPSG13_1P_256x64_c2_bm_bist
report_utilization "after placement"

# Take the average SRAMs' clock pins off the tree while it is built. The builder would put them on its
# macro tree with the partitions, which it clocks early by the partitions' own insertion delay.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Build both trees, at most 8 sinks a leaf. The partitions' clock pins are macro sinks, and the builder
# clocks them earlier by the insertion delay that their Liberty views give.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 300 \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 -repair_clock_nets

# Hang each SRAM's clock pins on a register leaf beside it
foreach sram [lsort -unique [lmap entry $sram_pins {[[lindex $entry 0] getInst] getName}]] {
  set pins {}
  set root ""
  foreach entry $sram_pins {
    lassign $entry iterm net
    if {[[$iterm getInst] getName] eq $sram} {
      lappend pins $iterm
      set root $net
    }
  }
  hang_on_leaf $pins $root 8
}

# Hold every net of both trees to the fanout limit
foreach clock {clk_sample clk_fabric} {
  set split [split_wide_clock_nets [$block findNet $clock] 8 sg13g2_buf_8]
  puts "cts: $split buffers split the wide nets of the $clock tree"

  # Name the split buffers after their clock, since the helper numbers them from 0 on every call
  foreach inst [$block getInsts] {
    if {[string match clkbuf_split_* [$inst getName]]} {
      $inst rename ${clock}_[$inst getName]
    }
  }
}

# Buffer each clock port where it enters. This comes after the tree, because the builder skips a net that already has a buffer.
foreach clock {clk_sample clk_fabric} {
  set port_box [[$block findBTerm $clock] getBBox]
  set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_y [microns [[$block getCoreArea] yMin]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $clock -location [list $port_x [expr {$port_y + 2.0}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_trunk
}

# Put each register and macro that the builder hung on an inner net of the sample tree behind a leaf buffer
set sample_root [$block findNet clk_sample]
puts "cts: [isolate_clock_sinks $sample_root sg13g2_buf_8] leaf buffers for sinks on inner nets"

# Legalize the tree with its padding before balancing, so that each leaf is timed where it will stand. Padding
# the pin rows after balancing moved leaf buffers and took the latest leaf from 4.31 to 4.54 ns (run T15).
puts "cts: [spread_clock_tree] clock cells padded"
puts "cts: [spread_pin_rows] cells padded in the pin rows"
detailed_placement

# Balance the leaves of the sample tree at the slow corner. The builder leaves them 0.7 ns apart, mainly
# between gated and free branches. Delay cells ahead of each early leaf's driver bring it within a tolerance
# of the arrival that all but the latest 2% reach; a partition counts with the mean of its inner clock paths.
# Each round legalizes its cells before the next is timed.
set lane_view [lsearch -inline $::env(SLOW_LIB_FILES) *imc_lane_slow.lib]
set inner_delays [dict create imc_lane [liberty_clock_tree_delay $lane_view]]
set delay_stages {{sg13g2_dlygate4sd3_1 0.75} {sg13g2_dlygate4sd1_1 0.22} {sg13g2_buf_2 0.13}}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement
set target [clock_leaf_target $sample_root $inner_delays 0.98]
proc balance_rounds {rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    trim_clock_leaves $::sample_root $::inner_delays [expr {$::target + 0.08}] 0.02
    balance_clock_leaves $::sample_root $::inner_delays $::delay_stages $::target 0.06
    spread_clock_tree
    spread_pin_rows
    detailed_placement
    estimate_parasitics -placement
  }
}
balance_rounds 3
set arrivals [lmap leaf [clock_leaf_arrivals $sample_root $inner_delays] {lindex $leaf 1}]
puts [format "cts: clk_sample leaves arrive from %.3f to %.3f ns at the slow corner" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_utilization "after the trees"

# Time the ports against the built trees. Clock nets get wire parasitics only once the clocks are propagated.
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    puts [lindex [clock_summary $clock $corner 0] 0]
    puts [hold_summary $clock $corner]
  }
}

# Buffer the long wires, then repair setup and hold at both corners
repair_design -max_wire_length 450 -slew_margin 20 -cap_margin 20
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -verbose
estimate_parasitics -placement

# Keep the repair's buffer chains: removing them took the sample domain from -0.17 back to -1.0 ns
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -sequence unbuffer,sizeup,swap -verbose
unset_case_analysis $test_ports

# Balance the sample tree again, since legalizing the repair moves its cells
spread_clock_tree
puts "cts: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
estimate_parasitics -placement
balance_rounds 2
set arrivals [lmap leaf [clock_leaf_arrivals $sample_root $inner_delays] {lindex $leaf 1}]
puts [format "cts: clk_sample leaves arrive from %.3f to %.3f ns at the slow corner after repair" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Give each scan input that shares its driver with functional loads a buffer of its own. Hold repair
# delays a whole net, so a short shift path from a flop's output would otherwise slow that flop's
# functional paths too (0.74 ns on avg_store.new_fields into the combiner).
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set scan_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SCD]
  set net [$scan_input getNet]
  if {$net eq "NULL" || [net_loads $net] < 2} {
    continue
  }
  set buffer [odb::dbInst_create $block $scan_buffer "[$inst getName]_scan_buffer"]
  set branch [odb::dbNet_create $block "[$inst getName]_scan_in"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $scan_input connect $branch
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "cts: $scan_buffers scan inputs behind buffers of their own"
puts "cts: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Legalize the repair
puts "cts: [spread_pin_rows] cells padded in the pin rows"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the timing at both corners in the functional mode
set_case_analysis 0 $test_ports
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set summary [open $reports/4_cts_timing.txt w]
foreach corner $::env(CORNERS) {
  foreach clock {clk_sample clk_fabric} {
    foreach line [concat [clock_summary $clock $corner 10] [list [hold_summary $clock $corner]]] {
      puts $line
      puts $summary $line
    }
  }
  utl::redirectStringBegin
  report_clock_latency -clocks {clk_sample clk_fabric} -scenes $corner
  set latency [utl::redirectStringEnd]
  puts -nonewline $latency
  puts -nonewline $summary $latency
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_cts_hold_paths.txt
report_utilization "after repair"

write_stage $::env(TOP_BUILD)/4_cts.odb
