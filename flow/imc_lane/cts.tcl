# imc_lane clock tree and timing repair

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/clocks.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(LANE_BUILD)/5_place.odb
read_constraints $::env(SDC_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
report_utilization "after placement"

# Take the SRAM clock pins off the net while the tree is built. The builder would put them on its macro
# tree with the clock gates, which is balanced against the registers behind the gates, so the SRAMs
# would be clocked a few levels early.
set root [$block findNet clk_sample]
set sram_pins [macro_clock_pins $root]
foreach pin $sram_pins {
  $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# Build the tree, at most 8 sinks a leaf and a buffer every CTS_BUF_DISTANCE on the trunk
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CLOCK_PORT_BUFFER) -repair_clock_nets

# Hang each SRAM's clock pins on a register leaf beside it, so that they see the registers' insertion delay
set srams [lsort -unique [lmap pin $sram_pins {[$pin getInst] getName}]]
foreach sram $srams {
  set pins [lmap pin $sram_pins {expr {[[$pin getInst] getName] eq $sram ? $pin : [continue]}}]
  hang_on_leaf $pins $root $::env(CTS_CLUSTER_SIZE)
}

# Hold every net of the tree to the fanout limit
set split [split_wide_clock_nets $root $::env(CTS_CLUSTER_SIZE) [lindex $::env(CTS_BUF_LIST) end]]
puts "cts: $split buffers split the wide nets of the tree"

# Buffer the clock port where it enters, so that a strong cell drives the wire to the tree's roots.
# This comes after the tree, because the builder skips a net that already has a buffer.
set clock_port [$block findBTerm clk_sample]
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {[[$block getCoreArea] yMin]}]]
insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net clk_sample -location [list $port_x [expr {$port_y + 2.0}]] \
  -buffer_name clk_sample_port_buffer -net_name clk_sample_trunk
puts "cts: [[[lindex [$root getITerms] 0] getInst] getName] drives the tree's roots from the clock port"

# Legalize the tree
detailed_placement
report_utilization "after the tree"

# Time the ports against the built tree, its parasitics estimated before the budgets are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Leave the scan enable free while repairing. Held at 0, its net to every flop keeps its synthesis
# drive, which repair skips, and the shift paths get no hold repair.
unset_case_analysis [get_ports scan_en]
foreach corner $::env(CORNERS) {
  puts [lindex [clock_summary clk_sample $corner 0] 0]
  puts [hold_summary clk_sample $corner]
}

# Buffer the long wires first. repair_timing leaves weak selection cells that drive 0.1 pF to far
# registers on the port paths, which only buffering near the driver mends.
repair_design -max_wire_length $::env(SETUP_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -match_cell_footprint

# Repair setup, then hold with a small margin, at both corners. The second setup pass follows the removal
# of the rebuffer chains and sizes cells without buffering.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint \
  -sequence $::env(SETUP_SEQUENCE_UNBUFFERED) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing at both corners
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
set summary [open $reports/6_cts_timing.txt w]
foreach corner $::env(CORNERS) {
  foreach line [concat [clock_summary clk_sample $corner 10] [list [hold_summary clk_sample $corner]]] {
    puts $line
    puts $summary $line
  }
  utl::redirectStringBegin
  report_clock_latency -clocks clk_sample -scenes $corner
  set latency [utl::redirectStringEnd]
  puts -nonewline $latency
  puts -nonewline $summary $latency
}
close $summary
report_checks -path_delay max -corner slow -path_group clk_sample -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_cts_paths.txt
report_checks -path_delay min -corner fast -path_group clk_sample -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_cts_hold_paths.txt
report_utilization "after repair"

write_stage $::env(LANE_BUILD)/6_cts.odb
