# imc_lane grid clean-up on the routed database

source $::env(COMMON_FLOW_DIR)/open.tcl

open_stage $::env(LANE_BUILD)/9_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]

# A 16 um TopMetal1 strap can cross an SRAM's halo edge. pdngen then lays its rail via stacks on the
# strap's sliver outside the halo, onto the SRAM grid's landing vias, and their TopVia1 cuts and
# Metal5 pads collide (TV1.a, TV1.b, M5.b). Each such stack is removed; the rail keeps its other stacks.

# Collect the via stacks of both nets by place, and every Metal5 and TopVia1 shape with its owner
set stacks [dict create]
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[$sbox getTechLayer] eq $metal5} {
          lappend shapes [list "wire" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set key "$net_name $x $y"
      dict lappend stacks $key $sbox
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] in [list $metal5 $top_via]} {
          lappend shapes [list $key [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
}

# Index the shapes on a 5 um grid
set bucket [database_units 5.0]
set index [dict create]
set number 0
foreach shape $shapes {
  lassign $shape owner x0 y0 x1 y1
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend index "$bx $by" $number
    }
  }
  incr number
}

# Rail stacks whose Metal5 or TopVia1 shapes come within a cut space of another stack's or a Metal5 wire
set space [database_units 0.42]
set removed 0
dict for {key boxes} $stacks {
  set rail 0
  foreach sbox $boxes {
    if {[[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal1"} {
      set rail 1
    }
  }
  if {!$rail} {
    continue
  }
  set own [lsearch -all -inline -index 0 $shapes $key]
  set clash 0
  foreach mine $own {
    lassign $mine unused x0 y0 x1 y1
    set near {}
    for {set bx [expr {($x0 - $space) / $bucket}]} {$bx <= ($x1 + $space) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $space) / $bucket}]} {$by <= ($y1 + $space) / $bucket} {incr by} {
        if {[dict exists $index "$bx $by"]} {
          lappend near {*}[dict get $index "$bx $by"]
        }
      }
    }
    foreach other [lmap item [lsort -unique -integer $near] {lindex $shapes $item}] {
      lassign $other owner ox0 oy0 ox1 oy1
      if {$owner ne $key && $ox0 < $x1 + $space && $ox1 > $x0 - $space && $oy0 < $y1 + $space && $oy1 > $y0 - $space} {
        set clash 1
        break
      }
    }
    if {$clash} {
      break
    }
  }
  if {$clash} {
    foreach sbox $boxes {
      odb::dbSBox_destroy $sbox
    }
    incr removed
    puts "grid_fix: removed the rail stack of [lindex $key 0] at ([microns [lindex $key 1]], [microns [lindex $key 2]]) um"
  }
}
puts "grid_fix: $removed rail via stacks removed"

write_stage $::env(LANE_BUILD)/9_grid.odb
write_def $::env(LANE_BUILD)/9_grid.def
