# Cell count and utilization

# Count standard cells and macros, fill and decap apart, and give their share of the core
proc report_utilization {label} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set spacers 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      incr spacers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match sg13g2_buf* [$master getName]]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "area: %s: %d cells (%d buffers), %.0f um2, %d macros, %.0f um2, %d fill cells, utilization %.1f%% of %.0f um2" \
    $label $cells $buffers $cell_area $macros $macro_area $spacers $utilization $core_area]
  return $utilization
}
