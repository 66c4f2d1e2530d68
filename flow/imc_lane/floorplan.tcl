# imc_lane floorplan

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(LANE_FLOW_DIR)/pins.tcl

open_stage $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Count cells by kind
proc count_cells {block label} {
  set cells 0
  set buffers 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {[string match sg13g2_buf* $name]} {
      incr buffers
    } elseif {[regexp {^sg13g2_s?df} $name]} {
      incr flops
    }
  }
  puts [format "floorplan: %-28s %6d cells, %6d buffers, %5d flops, %10.1f um2" $label $cells $buffers $flops $area]
  return $area
}

count_cells $block "from synthesis"

# Remove the buffers of synthesis
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
count_cells $block "without synthesis buffers"

# Give each tie load its own tie cell
foreach {cell_and_port} [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $cell_and_port cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
count_cells $block "with tie cells"

# Replace flops by scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
replace_scan_flops $block $scan_enable
set cell_area [count_cells $block "with scan"]

# Find the tap SRAMs by master and hierarchy
set sram_master [$db findMaster $::env(SRAM_NAME)]
set srams [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  if {![regexp {^u_tap_store[./]u_sram_tap([0-9]+)[./]u_macro$} [$inst getName] -> tap] || $tap > 1} {
    error "floorplan: SRAM [$inst getName] is not one of the two tap SRAMs"
  }
  dict set srams $tap $inst
}
set sram_length [microns [$sram_master getWidth]]
set sram_depth [microns [$sram_master getHeight]]
set macro_area [expr {[dict size $srams] * $sram_length * $sram_depth}]
puts "floorplan: [dict size $srams] tap SRAMs, $macro_area um2"
if {[dict size $srams] != 2} {
  puts "floorplan: warning: the netlist holds [dict size $srams] of the 2 tap SRAMs"
}

# Size the core for the routed utilization, with the growth of the tree and repair
set growth $::env(FLOORPLAN_CELL_GROWTH)
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$aspect * $core_width}]
puts [format "floorplan: core (%.2f x %.0f + %.0f) / %.2f = %.0f um2, %.1f x %.1f um" \
  $growth $cell_area $macro_area $utilization $core_area $core_width $core_height]

# The rotated SRAMs stand in the northern part, so keep a quarter of their length below them.
set floor_height [expr {1.25 * $sram_length}]
if {$core_height < $floor_height} {
  set core_height $floor_height
  set core_width [expr {$core_height / $aspect}]
  puts [format "floorplan: raised to %.1f x %.1f um to hold the rotated SRAMs" $core_width $core_height]
}

# Snap the outline and its margins to whole sites and rows
foreach library [$db getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {int(ceil([database_units $core_width] / double($site_width))) * $site_width}]
set core_height [expr {int(ceil([database_units $core_height] / double($row_height))) * $row_height}]
set margin_x [expr {int(ceil([database_units $::env(FLOORPLAN_MARGIN)] / double($site_width))) * $site_width}]
set margin_y [expr {int(ceil([database_units $::env(FLOORPLAN_MARGIN)] / double($row_height))) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [lmap value [list 0 0 $die_width $die_height] {microns $value}] \
  -core_area [lmap value [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] {microns $value}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  [microns $core_width] [microns $core_height] [microns $die_width] [microns $die_height]]

# Make the routing tracks
source $::env(MAKE_TRACKS)

# Stand tap 0 on the west edge and tap 1 on the east edge, flush with the north edge.
# R90 turns the pin edge east and R270 turns it west, so both face the tap store between them.
set core [$block getCoreArea]
foreach {tap orient} {0 R90 1 R270} {
  if {![dict exists $srams $tap]} {
    continue
  }
  set sram [dict get $srams $tap]
  $sram setOrient $orient
  lassign [list [$sram_master getHeight] [$sram_master getWidth]] width height
  set rows_below [expr {([$core yMax] - $height - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $rows_below * $row_height}]
  set x [expr {$tap == 0 ? [$core xMin] : [$core xMax] - $width}]
  $sram setLocation $x $y
  $sram setPlacementStatus FIRM
  puts [format "floorplan: %s %s at (%.3f, %.3f)" [$sram getName] $orient [microns $x] [microns $y]]
}

# Check that each SRAM's pins face the core's centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {tap sram} $srams {
  set pins [[$sram findITerm A_CLK] getBBox]
  set box [$sram getBBox]
  set pin_x [expr {([$pins xMin] + [$pins xMax]) / 2}]
  set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($pin_x - $box_x) * ($centre_x - $box_x) <= 0} {
    error "floorplan: the pins of [$sram getName] do not face the core's centre"
  }
}

# Keep cells off each SRAM, with a wider channel along its pin edge
set halo [database_units $::env(SRAM_HALO)]
set pin_halo [database_units $::env(SRAM_PIN_HALO)]
dict for {tap sram} $srams {
  set box [$sram getBBox]
  set west [expr {$tap == 0 ? $halo : $pin_halo}]
  set east [expr {$tap == 0 ? $pin_halo : $halo}]
  set keepout [list \
    [expr {max([$core xMin], [$box xMin] - $west)}] \
    [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $east)}] \
    [expr {min([$core yMax], [$box yMax] + $halo)}]]
  odb::dbBlockage_create $block {*}$keepout
  puts "floorplan: keep-out around [$sram getName]: [lmap value $keepout {microns $value}]"
}
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# Place the south pins in order at an even pitch on Metal2 tracks
set track_x [database_units 0.48]
set track_y [database_units 0.42]
set south [ordered_terms $block $::south_pins]
set span [expr {[$core xMax] - [$core xMin]}]
set pitch [expr {($span / [llength $south]) / $track_x * $track_x}]
set x [expr {(([$core xMin] + ($span - ([llength $south] - 1) * $pitch) / 2) / $track_x) * $track_x}]
foreach bterm $south {
  place_pin -pin_name [$bterm getName] -layer $::env(IO_PLACER_V) \
    -location [list [microns $x] 0.0] -pin_size {0.2 0.84} -force_to_die_boundary
  incr x $pitch
}
puts "floorplan: [llength $south] pins on the south edge at [microns $pitch] um"

# Place the scan chain ends on Metal3 below the SRAM keep-outs
set lowest_sram [$core yMax]
dict for {tap sram} $srams {
  set lowest_sram [expr {min($lowest_sram, [[$sram getBBox] yMin] - $halo)}]
}
foreach {bus x} [list $::west_pins 0 $::east_pins $die_width] {
  set ends [lreverse [ordered_terms $block $bus]]
  set step [expr {($lowest_sram - [$core yMin]) / ([llength $ends] + 1) / $track_y * $track_y}]
  set y [expr {[$core yMin] + $step}]
  foreach bterm $ends {
    place_pin -pin_name [$bterm getName] -layer $::env(IO_PLACER_H) \
      -location [list [microns $x] [microns $y]] -pin_size {0.84 0.2} -force_to_die_boundary
    incr y $step
  }
}

# Check that every signal port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place in the pin order"
  }
}

# Report the floorplan utilization
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "floorplan: utilization %.1f%% (cells and SRAMs over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

write_stage $::env(LANE_BUILD)/2_floorplan.odb
