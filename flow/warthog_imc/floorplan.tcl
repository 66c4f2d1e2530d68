# Top floorplan

source $::env(COMMON_FLOW_DIR)/open.tcl
open_stage $::env(TOP_BUILD)/1_synth.odb
read_constraints $::env(TOP_SDC)
set block [ord::get_db_block]

# split the tie cells' fanout, then strip the synthesis buffers
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
remove_buffers

# swap every flop for its scan twin before the grid exists
source $::env(COMMON_FLOW_DIR)/scan.tcl
replace_scan_flops $block [$block findNet scan_en]

# count the top's own cells
set cells 0
set logic_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp {^sg13g2_(tie|buf)} [$master getName]]} {
    incr logic_cells
  }
}
puts [format "floorplan: %d cells of the top's own (%d without ties and buffers, estimate 14000), %.0f um2" \
  $cells $logic_cells $cell_area]

# outline figures of the partition and the SRAMs
source $::env(TOP_FLOW_DIR)/plan.tcl
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_depth [microns [$sram_master getHeight]]
set sram_length [microns [$sram_master getWidth]]
puts [format "floorplan: imc_lane %.2f x %.2f um, channels %.2f um, TopMetal1 pitch %.2f um" \
  $lane_width $lane_height $channel_width $tm1_pitch]

# Size the centre column for its logic after repair (a fifth more) at the column density, beside and below the SRAMs.
set column_area $cell_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [lindex [split [$inst getName] .] 0] in $strip_units} {
    set column_area [expr {$column_area - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set column_need [expr {(1.2 * $column_area / $column_density + 3 * $sram_depth * $sram_length) / $lane_height}]
set column_floor [expr {3 * $sram_depth + $sram_channel + 40.0}]
set column_pitches [expr {int(ceil((max($column_need, $column_floor) + $channel_width) / $tm1_pitch))}]
set column_width [expr {$column_pitches * $tm1_pitch - $channel_width}]
set logic_band [expr {$column_width - 3 * $sram_depth - $sram_channel}]
puts [format "floorplan: column logic %.0f um2, centre column %.1f um (%.1f um needed), %.0f um channel, %.1f um logic band" \
  $column_area $column_width $column_need $sram_channel $logic_band]

# Count the nets that cross the strip beside the centre column: every net on the west lanes' pins except
# their local ones, and the neighbour outputs of lane 2, which are launched west of the column.
set long_nets {}
foreach lane {u_lane0 u_lane1 u_lane2} {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$lane eq "u_lane2" && ![string match nb_* $pin]} {
      continue
    }
    set local 0
    foreach pattern $local_lane_pins {
      if {[string match $pattern $pin]} {
        set local 1
      }
    }
    if {!$local} {
      dict set long_nets [$net getName] 1
    }
  }
}
set long_net_count [dict size $long_nets]

# size the strip by its horizontal tracks on Metal3 and Metal5 after the route adjustments
source $::env(TOP_FLOW_DIR)/routing.tcl
set tracks_per_micron 0.0
foreach layer {Metal3 Metal5} {
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set tracks_per_micron [expr {$tracks_per_micron + (1.0 - [dict get $routing_adjustment $layer]) / $pitch}]
}
set row_height [microns [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
set strip_need [expr {$long_net_count / ($long_net_share * $tracks_per_micron)}]
set strip_height [expr {ceil(max($strip_need, $strip_floor) / $row_height) * $row_height}]
puts [format "floorplan: %d long nets, %.2f usable tracks per um, strip %.1f um (%.1f um needed)" \
  $long_net_count $tracks_per_micron $strip_height $strip_need]

# outline: four partitions and the column in a row along the north edge, the strip below them
set die_width [expr {2 * $core_margin + 4 * $lane_width + 4 * $channel_width + $column_width}]
set die_height [expr {2 * $core_margin + $lane_height + $strip_height}]
set die_width [expr {ceil($die_width / 0.48) * 0.48}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(COMMON_FLOW_DIR)/make_tracks.tcl

write_stage $::env(TOP_BUILD)/2_1_floorplan.odb
