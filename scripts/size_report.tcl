# Cells as placed

# Count one level's instances, fill left out
proc count_level {path} {
  if {![file readable $path]} {
    error "size: $path cannot be read"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set counts [dict create cells 0 fill 0 srams 0 partitions 0 area 0.0 flops 0 buffers 0 diodes 0 logic 0]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "imc_lane"} {
      dict incr counts partitions
    } elseif {[$master isBlock]} {
      dict incr counts srams
    } elseif {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      switch -glob [$master getName] {
        sg13g2_sdf* - sg13g2_df* - sg13g2_dl* { dict incr counts [expr {[string match sg13g2_dlygate* [$master getName]] ? "buffers" : "flops"}] }
        sg13g2_buf_* - sg13g2_dlygate* { dict incr counts buffers }
        sg13g2_antenna* { dict incr counts diodes }
        default { dict incr counts logic }
      }
      dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  if {[dict get $counts cells] == 0} {
    error "size: $path holds no cell"
  }
  return $counts
}

set lane [count_level $::env(SIZE_LANE_DB)]
set top [count_level $::env(SIZE_TOP_DB)]
set copies [dict get $top partitions]
if {$copies != 4} {
  error "size: the top holds $copies partitions, not 4"
}
foreach {name counts} [list imc_lane $lane warthog_imc $top] {
  puts [format "size: %-12s %7d cells (%.0f um2), %d SRAMs, %d fill cells left out" $name \
    [dict get $counts cells] [dict get $counts area] [dict get $counts srams] [dict get $counts fill]]
  puts [format "size: %-12s %7d flops and latches, %d buffers and delay cells, %d diodes, %d other logic" $name \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts diodes] [dict get $counts logic]]
}
set total [expr {[dict get $top cells] + $copies * [dict get $lane cells]}]
set srams [expr {[dict get $top srams] + $copies * [dict get $lane srams]}]
puts [format "size: total        %7d cells and %d SRAMs as placed: %d x %d in the partitions and %d in the top, against about 88,000" \
  $total $srams $copies [dict get $lane cells] [dict get $top cells]]
