# Strip straps under the partitions

# The strip's north rows, under the partitions' south edges, hold the spine's buffers and the capture
# registers, and draw over half of the strip's current through rail via stacks 60 um apart. Add a
# VDD TopMetal1 strap halfway between each two there, over the rows within 30 um of the partitions
# and down to the nearest VDD TopMetal2 strap, with a copy of the neighbour's via stack on every VDD
# rail. Keep them out from the middle of lane 1 to the middle of lane 2, where the spine's long nets
# converge on the column and the first route overflowed with them. VSS has no hot spot there, and its
# stacks blocked Metal2 and Metal4 further south. It must run before routing.
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set lane_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "imc_lane"} {
    set y [[$inst getBBox] yMin]
    if {$lane_bottom eq "" || $y < $lane_bottom} {
      set lane_bottom $y
    }
  }
}
set keep_out_left [expr {([[[$block findInst u_lane1] getBBox] xMin] + [[[$block findInst u_lane1] getBBox] xMax]) / 2}]
set keep_out_right [expr {([[[$block findInst u_lane2] getBBox] xMin] + [[[$block findInst u_lane2] getBBox] xMax]) / 2}]
set band_height [database_units 30.0]
set pitch_low [database_units 50.0]
set pitch_high [database_units 70.0]
set added_straps 0
set added_stacks 0
set net [$block findNet VDD]
set strip_straps {}
set tm2_straps {}
set stacks [dict create]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      dict lappend stacks [$box getViaXY] $box
    } elseif {[$box getTechLayer] eq $tm1 && [$box getWireShapeType] eq "STRIPE" && [$box yMax] < $lane_bottom} {
      lappend strip_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $tm2 && [$box yMax] < $lane_bottom} {
      lappend tm2_straps [list [$box yMin] [$box yMax]]
    }
  }
}

# the nearest VDD TopMetal2 strap at least 30 um below the strip straps' north end
set strip_top [tcl::mathfunc::max {*}[lmap strap $strip_straps {lindex $strap 3}]]
set band_bottom ""
foreach strap $tm2_straps {
  set y [lindex $strap 0]
  if {$y <= $strip_top - $band_height && ($band_bottom eq "" || $y > $band_bottom)} {
    set band_bottom $y
  }
}
if {$band_bottom eq ""} {
  error "strip_straps: VDD has no TopMetal2 strap 30 um below the strip's straps"
}

set wire [odb::dbSWire_create $net ROUTED]
set strip_straps [lsort -integer -index 0 $strip_straps]
foreach left [lrange $strip_straps 0 end-1] right [lrange $strip_straps 1 end] {
  lassign $left x0 y0 x1 y1
  set gap [expr {[lindex $right 0] - $x0}]
  if {$gap < $pitch_low || $gap > $pitch_high || $y0 > $band_bottom} {
    continue
  }
  set shift [expr {$gap / 2}]
  set reference [expr {($x0 + $x1) / 2}]
  if {$x1 + $shift > $keep_out_left && $x0 + $shift < $keep_out_right} {
    continue
  }
  odb::dbSBox_create $wire $tm1 [expr {$x0 + $shift}] $band_bottom [expr {$x1 + $shift}] $y1 STRIPE
  incr added_straps

  # copy the neighbour's stacks in the band: TopVia2 at each TopMetal2 crossing, and the full stack on each rail
  dict for {xy boxes} $stacks {
    lassign $xy x y
    if {$x != $reference || $y < $band_bottom || $y > $y1} {
      continue
    }
    foreach via_box $boxes {
      set via [$via_box getBlockVia]
      if {$via eq "NULL"} {
        set via [$via_box getTechVia]
      }
      odb::dbSBox_create $wire $via [expr {$x + $shift}] $y STRIPE
    }
    incr added_stacks
  }
}
puts "strip_straps: $added_straps VDD TopMetal1 straps with $added_stacks via stacks in the strip's north rows"
