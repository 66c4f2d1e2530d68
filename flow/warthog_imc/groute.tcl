# Global route trial

source $::env(COMMON_FLOW_DIR)/open.tcl
open_stage $::env(TOP_BUILD)/3_place.odb
source $::env(TOP_FLOW_DIR)/plan.tcl
read_constraints $::env(TOP_SDC)
set block [ord::get_db_block]

# route with the top's layer settings
source $::env(TOP_FLOW_DIR)/routing.tcl
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $::env(TOP_BUILD)/5_1_groute_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report -guide_file $::env(TOP_BUILD)/5_1_groute.guide

# Count overflow markers by region: the strip, the SRAM channel mouths and the rest.
set core [$block getCoreArea]
set strip_top [[[$block findInst u_lane0] getBBox] yMin]
set mouths {}
foreach inst [$block getInsts] {
  if {[string match u_avg_store*u_macro [$inst getName]]} {
    lappend mouths [[$inst getBBox] yMin]
  }
}
set mouth_y [tcl::mathfunc::min {*}$mouths]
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

# Measure the long nets' share of the strip's horizontal tracks at the cut beside the centre column.
set cut_x [expr {$column_x0 - [database_units 5]}]
set strip_bottom [$core yMin]
set crossing [dict create Metal3 {} Metal5 {}]
set file [open $::env(TOP_BUILD)/5_1_groute.guide]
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
set strip_height [microns [expr {$strip_top - $strip_bottom}]]
foreach layer {Metal3 Metal5} {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set usable [expr {$strip_height / $pitch * (1.0 - [dict get $routing_adjustment $layer])}]
  set used [llength [dict get $crossing $layer]]
  puts [format "groute: %s at the cut west of the column, %d nets on %.0f usable tracks (%.0f%%, limit %.0f%%)" \
    $layer $used $usable [expr {100.0 * $used / $usable}] [expr {100 * $long_net_share}]]
}

# timing with global-route parasitics at the slow corner
estimate_parasitics -global_routing
foreach clock {clk_sample clk_fabric} {
  set path [lindex [find_timing_paths -path_group $clock -corner slow -sort_by_slack] 0]
  puts [format "groute: %s setup WNS %.3f ns (slow)" $clock [get_property $path slack]]
}

write_def $::env(TOP_BUILD)/5_1_groute.def
write_stage $::env(TOP_BUILD)/5_1_groute.odb
