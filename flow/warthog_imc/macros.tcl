# Macro placement

source $::env(COMMON_FLOW_DIR)/open.tcl
open_stage $::env(TOP_BUILD)/2_1_floorplan.odb
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]

# find the partitions and the average SRAMs
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "imc_lane"} {
    lappend lanes [$inst getName]
  } elseif {[string match u_avg_store*u_macro [$inst getName]]} {
    lappend srams [$inst getName]
  } else {
    error "macros: [$inst getName] ([$master getName]) has no place in the floorplan"
  }
}
set lanes [lsort $lanes]
set srams [lsort $srams]
if {[llength $lanes] != 4 || [llength $srams] != 3} {
  error "macros: found lanes {$lanes} and SRAMs {$srams}, expected 4 and 3"
}

# Snap a coordinate down to the site grid, so that the partitions' pins meet the top's tracks.
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Lanes 0 and 1 west of the centre column as drawn, lanes 2 and 3 mirrored so that their control pins face the column.
set lane_bottom [on_grid [expr {$core_top - $lane_height}] 0.42]
set column_left [expr {$core_left + 2 * ($lane_width + $channel_width)}]
set lane_left [list \
  $core_left \
  [expr {$core_left + $lane_width + $channel_width}] \
  [expr {$column_left + $column_width + $channel_width}] \
  [expr {$column_left + $column_width + 2 * $channel_width + $lane_width}]]
foreach lane $lanes left $lane_left orientation {R0 R0 MY MY} {
  place_macro -macro_name $lane -location [list [on_grid $left 0.48] $lane_bottom] -orientation $orientation -exact
  puts [format "macros: %s at %.2f %.2f %s" $lane [on_grid $left 0.48] $lane_bottom $orientation]
}

# Place an SRAM so that its pin edge faces the given side: R0 keeps the bottom pin edge south, R90 turns it east, R270 west.
proc face_sram {name left bottom side} {
  set orientation [dict get {south R0 east R90 west R270} $side]
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set pin [[$inst findITerm A_DOUT[0]] getBBox]
  set distances [dict create \
    west [expr {abs([$pin xCenter] - [$box xMin])}] east [expr {abs([$pin xCenter] - [$box xMax])}] \
    south [expr {abs([$pin yCenter] - [$box yMin])}] north [expr {abs([$pin yCenter] - [$box yMax])}]]
  set found [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$found ne $side} {
    error "macros: $name faces $found, not $side"
  }
  puts [format "macros: %s at %.2f %.2f %s, pins face %s" $name $left $bottom $orientation $side]
}

# SRAMs 0 and 1 stand upright at the column's west and east sides, facing each other across the column, and
# SRAM 2 lies across the column's north end, facing south over a pin channel. Every pin edge then faces the
# open middle of the column. An SRAM is a wall to the router, its Metal1 to Metal4 blocked and Metal5 cut
# by the grid's via stacks, so no SRAM may stand with its pins behind another.
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_depth [microns [$sram_master getHeight]]
set sram_length [microns [$sram_master getWidth]]
set top_sram_bottom [on_grid [expr {$core_top - $sram_depth}] 0.42]
set sram_bottom [on_grid [expr {$top_sram_bottom - $sram_pin_channel - $sram_length}] 0.42]
set column_right [expr {$column_left + $column_width}]
face_sram [lindex $srams 0] [on_grid $column_left 0.48] $sram_bottom east
face_sram [lindex $srams 1] [on_grid [expr {$column_right - $sram_depth}] 0.48] $sram_bottom west
face_sram [lindex $srams 2] [on_grid $column_left 0.48] $top_sram_bottom south
puts [format "macros: %.1f um between SRAMs 0 and 1, %.1f um pin channel under SRAM 2" \
  [expr {$column_width - 2 * $sram_depth}] [expr {$top_sram_bottom - $sram_bottom - $sram_length}]]

foreach name [concat $lanes $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# cut the rows under the macros
cut_rows -halo_width_x 4 -halo_width_y 4

# Remove the rows from a channel, keeping the parts of each row on either side.
proc clear_channel {x0 x1 y0 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $step)) * $step}]
    set east_sites [expr {$sites - ($east_start - $origin_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
    }
    incr cut
  }
  return $cut
}

# Keep the channels beside the partitions free of cells: they carry the channel straps and the scan wires.
set lane_boxes [lmap lane $lanes {[$block findInst $lane] getBBox}]
# Go one row below the partitions too, where cut_rows leaves short pieces of row between their halos.
set channel_bottom [expr {[[lindex $lane_boxes 0] yMin] - [database_units 8.0]}]
set channel_top [$core yMax]
set column_x0 [database_units [on_grid $column_left 0.48]]
set column_x1 [[lindex $lane_boxes 2] xMin]
set column_x1 [expr {$column_x1 - [database_units $channel_width]}]
set channels [list \
  [[lindex $lane_boxes 0] xMax] [[lindex $lane_boxes 1] xMin] \
  [[lindex $lane_boxes 1] xMax] $column_x0 \
  $column_x1 [[lindex $lane_boxes 2] xMin] \
  [[lindex $lane_boxes 2] xMax] [[lindex $lane_boxes 3] xMin]]
foreach {x0 x1} $channels {
  set cut [clear_channel $x0 $x1 $channel_bottom $channel_top]
  puts [format "macros: channel %.2f to %.2f um cleared from %d rows" [microns $x0] [microns $x1] $cut]
}

# Block placement in the channels too, or global placement puts cells there that legalization then moves hundreds of um.
foreach {x0 x1} $channels {
  odb::dbBlockage_create $block [expr {int($x0)}] [expr {int($channel_bottom)}] [expr {int($x1)}] [expr {int($channel_top)}]
}

write_stage $::env(TOP_BUILD)/2_2_macros.odb
