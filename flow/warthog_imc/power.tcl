# Power grid

source $::env(COMMON_FLOW_DIR)/open.tcl
open_stage $::env(TOP_BUILD)/2_3_pins.odb
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]

# supply nets of the cells, the SRAMs and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps, with the northernmost pair along the north edge for the supply taps
set core [$block getCoreArea]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set tm2_spacing [expr {$tm2_pitch / 2 - $tm2_width}]
set north_pair [expr {$core_height - 2.0 - $tm2_pitch / 2 - $tm2_width / 2}]
set tm2_offset [expr {$north_pair - floor($north_pair / $tm2_pitch) * $tm2_pitch}]

# TopMetal1 pairs on the pitch that puts one pair in the middle of every channel
set channel_left [microns [[[$block findInst u_lane0] getBBox] xMax]]
set pair_start [expr {$channel_left + ($channel_width - 2 * $tm1_width - $tm1_gap) / 2 + $tm1_width / 2}]
set tm1_offset [expr {fmod($pair_start - [microns [$core xMin]], $tm1_pitch)}]
puts [format "power: TopMetal1 pairs of %.1f um straps every %.2f um, TopMetal2 straps of %.1f um every %.1f um" \
  $tm1_width $tm1_pitch $tm2_width $tm2_pitch]

# Metal1 rails and TopMetal1 pairs in the top's own area, where the partitions' TopMetal1 blocks none; TopMetal2 over all
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -spacing $tm1_gap \
  -offset $tm1_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_spacing \
  -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: the top's TopMetal2 lands on their TopMetal1 pins
define_pdn_grid -macro -name lanes -cells imc_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run on Metal4 across the macro's depth, VDD! in the 38.8 um beside the pin edge and
# VDDARRAY! in the far 73.3 um. An upright SRAM gets two TopMetal1 pairs, so that a VDD strap crosses each band,
# with via stacks down to Metal4. The SRAM lying across the column has its Metal4 pins upright, along TopMetal1,
# so Metal5 pairs cross them first and TopMetal1 pairs cross the Metal5.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set name [$inst getName]
  define_pdn_grid -macro -name $name -instances [list $name] -halo {4 4 4 4} -grid_over_boundary
  switch [$inst getOrient] {
    R0 {
      add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 4.0 -starts_with POWER
      add_pdn_stripe -grid $name -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 80.0 -offset 10.0 -starts_with POWER
      add_pdn_connect -grid $name -layers {Metal4 Metal5}
      add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
    }
    R90 - R270 {
      set pin_side [expr {[$inst getOrient] eq "R90" ? "east" : "west"}]
      add_pdn_stripe -grid $name -layer TopMetal1 -width 8.0 -spacing 4.0 -pitch 80.0 \
        -offset [expr {$pin_side eq "east" ? 5.0 : 10.0}] -number_of_straps 2 -starts_with POWER
      add_pdn_connect -grid $name -layers {Metal4 TopMetal1}
    }
    default {
      error "power: no grid for $name in [$inst getOrient]"
    }
  }
  add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}

pdngen

# Reach the rows that pdngen leaves without a via stack. It ends the column's TopMetal1 straps at
# the SRAMs' halo and then trims them back to their last via, so the last row under an upright
# SRAM keeps a rail fed only from its far end, 170 um off beside SRAM 1, where its clock buffers
# gather. Each strap end is carried over the rails of its net up to 12 um beyond it, where no
# other TopMetal1 shape comes within 2 um, with a copy of the strap's nearest via stack.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set reach [database_units 12.0]
set clearance [database_units 2.0]
set enclosure [database_units 1.0]
set tm1_shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm1} {
        lappend tm1_shapes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set extended 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set stacks [dict create]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        dict lappend stacks "$x $y" $box
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[$box getTechLayer] eq $tm1 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]

    # the strap's own via stacks down to the rails, by height
    set own {}
    dict for {key boxes} $stacks {
      lassign $key vx vy
      if {$vx != $x || $vy < $y0 || $vy > $y1} {
        continue
      }
      foreach via_box $boxes {
        set via [$via_box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
          lappend own $vy
          break
        }
      }
    }
    if {[llength $own] == 0} {
      continue
    }
    foreach end {north south} {
      set nearest [expr {$end eq "north" ? [tcl::mathfunc::max {*}$own] : [tcl::mathfunc::min {*}$own]}]
      set target ""
      foreach rail $rails {
        lassign $rail rx0 rx1 ry
        if {$rx0 > $x0 || $rx1 < $x1} {
          continue
        }
        if {$end eq "north" && $ry > $y1 - $enclosure && $ry <= $y1 + $reach && ($target eq "" || $ry > $target)} {
          set target $ry
        }
        if {$end eq "south" && $ry < $y0 + $enclosure && $ry >= $y0 - $reach && ($target eq "" || $ry < $target)} {
          set target $ry
        }
      }
      if {$target eq "" || [lsearch -exact $own $target] >= 0} {
        continue
      }
      set extension [expr {$end eq "north" ? [list $x0 $y1 $x1 [expr {$target + $enclosure}]] : [list $x0 [expr {$target - $enclosure}] $x1 $y0]}]
      lassign $extension ex0 ey0 ex1 ey1
      set clear 1
      foreach shape $tm1_shapes {
        lassign $shape shape_net sx0 sy0 sx1 sy1
        if {$sx0 == $x0 && $sx1 == $x1 && $sy0 == $y0 && $sy1 == $y1} {
          continue
        }
        if {$sx0 < $ex1 + $clearance && $sx1 > $ex0 - $clearance && $sy0 < $ey1 + $clearance && $sy1 > $ey0 - $clearance} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $wire $tm1 $ex0 $ey0 $ex1 $ey1 STRIPE
      foreach via_box [dict get $stacks "$x $nearest"] {
        set via [$via_box getBlockVia]
        if {$via eq "NULL"} {
          set via [$via_box getTechVia]
        }
        odb::dbSBox_create $wire $via $x $target STRIPE
      }
      lappend tm1_shapes [list $net_name $ex0 $ey0 $ex1 $ey1]
      incr extended
    }
  }
}
puts "power: $extended TopMetal1 strap ends carried to the rails beyond them"

# Halve the strap pitch in the strip's north rows
source $::env(TOP_FLOW_DIR)/strip_straps.tcl

# Supply taps: five per rail on the northernmost TopMetal2 straps, evenly spaced along the north edge.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set sources [open $::env(TOP_BUILD)/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north_box ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {$north_box eq "" || [$box yMax] > [$north_box yMax]} {
        set north_box $box
      }
    }
  }
  set tap_y [microns [expr {([$north_box yMin] + [$north_box yMax]) / 2}]]
  set taps {}
  set bterm [odb::dbBTerm_create $net "${net_name}_tap"]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  for {set tap 0} {$tap < 5} {incr tap} {
    set tap_x [expr {round($die_width * (2 * $tap + 1) / 10.0)}]
    if {[database_units $tap_x] < [$north_box xMin] || [database_units $tap_x] > [$north_box xMax]} {
      error "power: tap at $tap_x um lies off the $net_name strap"
    }
    lappend taps [format {["TopMetal2", %.1f, %.1f]} $tap_x $tap_y]
    set pin [odb::dbBPin_create $bterm]
    set half [database_units [expr {$tm2_width / 2}]]
    odb::dbBox_create $pin [$north_box getTechLayer] \
      [expr {[database_units $tap_x] - $half}] [$north_box yMin] [expr {[database_units $tap_x] + $half}] [$north_box yMax]
    $pin setPlacementStatus FIRM
  }
  puts $sources "sources.$net_name = \[[join $taps {, }]\]"
  puts "power: $net_name taps at y [format %.1f $tap_y] um, x [join [lmap tap $taps {lindex [string map {, {}} $tap] 1}] { }] um"
}
close $sources

write_stage $::env(TOP_BUILD)/2_floorplan.odb
