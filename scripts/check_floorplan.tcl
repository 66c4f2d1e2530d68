# imc_lane floorplan and scan targets

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(LANE_FLOW_DIR)/pins.tcl

set ::failed_checks {}
proc report_check {name passed detail} {
  if {$passed} {
    puts "check_floorplan: $name: pass $detail"
  } else {
    puts "check_floorplan: $name: FAIL $detail"
    lappend ::failed_checks $name
  }
}

read_db $::env(CHECK_DB)
puts "check_floorplan: reading $::env(CHECK_DB)"
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Keep cells and macros within the planned utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_um2}]
report_check utilization [expr {$utilization <= $::env(FLOORPLAN_UTILIZATION)}] \
  [format "%.1f%% of %.0f um2, limit %.0f%%" [expr {100 * $utilization}] $core_um2 [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]]

# Keep the core upright at the planned aspect ratio
set aspect [expr {double([$core dy]) / [$core dx]}]
report_check "aspect ratio" [expr {abs($aspect / $::env(FLOORPLAN_ASPECT_RATIO) - 1) <= 0.02}] \
  [format "%.3f, planned %.2f" $aspect $::env(FLOORPLAN_ASPECT_RATIO)]

# Stand the two tap SRAMs on the west and east edges of the northern part, pins facing inward
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME) &&
      [regexp {^u_tap_store[./]u_sram_tap([0-9]+)[./]u_macro$} [$inst getName] -> tap]} {
    dict set srams $tap $inst
  }
}
report_check "tap SRAMs" [expr {[lsort [dict keys $srams]] eq {0 1}}] "found taps [lsort [dict keys $srams]]"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {tap sram} $srams {
  set box [$sram getBBox]
  set pins [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pins xMin] + [$pins xMax]) / 2}]
  set problems {}
  if {$tap == 0} {
    set edge_ok [expr {[$box xMin] == [$core xMin]}]
    set inward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]
  } else {
    set edge_ok [expr {[$box xMax] == [$core xMax]}]
    set inward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  }
  if {!$edge_ok} {
    lappend problems "not flush with its edge"
  }
  if {[$box yMax] < [$core yMax] - $row_height} {
    lappend problems "not against the north edge"
  }
  if {[$box getDY] < [$box getDX]} {
    lappend problems "pin edge not vertical"
  }
  if {!$inward} {
    lappend problems "pins face outward"
  }
  report_check "SRAM tap $tap placement" [expr {[llength $problems] == 0}] \
    "[$sram getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) [join $problems {, }]"
}

# Keep a placement blockage of the planned width around each SRAM, with no row and no cell inside
set halo [database_units $::env(SRAM_HALO)]
set pin_halo [database_units $::env(SRAM_PIN_HALO)]
dict for {tap sram} $srams {
  set box [$sram getBBox]
  set west [expr {$tap == 0 ? $halo : $pin_halo}]
  set east [expr {$tap == 0 ? $pin_halo : $halo}]
  set want [list [expr {max([$core xMin], [$box xMin] - $west)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $east)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  lassign $want x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
      incr intruders
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      incr rows
    }
  }
  report_check "SRAM tap $tap keep-out" [expr {$covered && $intruders == 0 && $rows == 0}] \
    "blockage [expr {$covered ? {present} : {missing}}], $intruders cells and $rows rows inside"
}

# Put every signal pin on its edge and layer, the south pins in the planned order
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[string match scan_in* $name]} {
    set side west
    set ok [expr {[$shape xMin] == [$die xMin] && $layer eq $::env(IO_PLACER_H)}]
  } elseif {[string match scan_out* $name]} {
    set side east
    set ok [expr {[$shape xMax] == [$die xMax] && $layer eq $::env(IO_PLACER_H)}]
  } else {
    set side south
    set ok [expr {[$shape yMin] == [$die yMin] && $layer eq $::env(IO_PLACER_V)}]
  }
  if {!$ok} {
    lappend wrong "$name not on the $side edge in its layer ($layer at [microns [$shape xMin]], [microns [$shape yMin]])"
  }
}
report_check "pin sides" [expr {[llength $wrong] == 0}] [join [lrange $wrong 0 4] "; "]
set previous ""
set disorder {}
foreach bterm [ordered_terms $block $::south_pins] {
  set x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
  if {$previous ne "" && $x <= [lindex $previous 1]} {
    lappend disorder "[$bterm getName] west of [lindex $previous 0]"
  }
  set previous [list [$bterm getName] $x]
}
report_check "south pin order" [expr {[llength $disorder] == 0}] [join [lrange $disorder 0 4] "; "]

# Trace each chain from scan_in[k] through SCD and Q to scan_out[k], through buffers
proc chain_successors {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
      # hold repair puts delay cells on shift paths, so follow them like buffers
      lappend found {*}[chain_successors [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set chained [dict create]
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_problems "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $target"
      }
      break
    }
    if {[dict exists $chained [$target getName]]} {
      lappend chain_problems "chain $chain loops at [$target getName]"
      break
    }
    dict set chained [$target getName] $chain
    incr length
    set last [$target getName]
    set net [[$target findITerm Q] getNet]
  }
  if {[string match *first_stage* $last]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend chain_problems "$plain flops without scan"
}
if {[dict size $chained] != $flops} {
  lappend chain_problems "[dict size $chained] of $flops scan flops on a chain"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend chain_problems "lengths differ by more than one flop"
}
report_check "scan chains" [expr {[llength $chain_problems] == 0 && [llength $lengths] == $::env(SCAN_CHAINS)}] \
  "[llength $lengths] chains of $lengths flops [join $chain_problems {, }]"

# Route signals on Metal1 to Metal5 and carry the supply on TopMetal1 pins
report_check "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_problems {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_problems "no $name pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    lappend supply_problems "$name pins on [lsort -unique $layers]"
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend supply_problems "$name has TopMetal2"
        break
      }
    }
  }
}
report_check "supply layers" [expr {[llength $supply_problems] == 0}] [join [lsort -unique $supply_problems] ", "]

if {[llength $::failed_checks] > 0} {
  puts "check_floorplan: FAIL: [join $::failed_checks {, }]"
  exit 1
}
puts "check_floorplan: all checks pass"
