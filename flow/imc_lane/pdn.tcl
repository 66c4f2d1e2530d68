# imc_lane power grid

source $::env(COMMON_FLOW_DIR)/open.tcl

open_stage $::env(LANE_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Connect every supply pin, the SRAMs' array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 carries the partition's current from the north edge to the south, and no signal
# routes on it, so each net gets 16 um of every 40 um, the pattern centred on the core.
set tm1_width 16.0
set tm1_pitch 40.0
set core_width [microns [$core dx]]
set pair_width [expr {$tm1_pitch / 2 + $tm1_width}]
set pairs [expr {int(($core_width - $pair_width) / $tm1_pitch) + 1}]
set tm1_offset [expr {($core_width - ($pairs - 1) * $tm1_pitch - $pair_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset $tm1_offset -extend_to_boundary

# Limit the rail via stacks to four cuts across, so that they leave Metal2 to Metal4 tracks under the wide straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Land a Metal5 strap on each of an SRAM's Metal4 supply pins, which run across the rotated
# macro, and reach them from the TopMetal1 straps above.
set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
foreach sram [$block getInsts] {
  if {[$sram getMaster] ne $sram_master} {
    continue
  }
  set grid "sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]"

  # pdngen takes instance names as patterns, so anchor the name to keep out the tie cells named after the SRAM.
  define_pdn_grid -macro -name $grid -instances [list "^[regsub -all {\.} [$sram getName] {\.}]\$"] -voltage_domains CORE \
    -halo [list $::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO) $::env(SRAM_HALO)]
  set box [$sram getBBox]
  set landings [dict create]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer pin
      if {[$layer getName] eq "Metal4"} {
        dict set landings "[$net getName] [$pin yMin] [$pin dy]" 1
      }
    }
  }

  # VDD! and VDDARRAY! share each pin line, so a line gets one strap.
  foreach landing [dict keys $landings] {
    lassign $landing net y height
    add_pdn_stripe -grid $grid -layer Metal5 -nets [list $net] -number_of_straps 1 \
      -width [microns $height] -pitch [microns [$box getDY]] -offset [microns [expr {$y - [$box yMin]}]]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts "pdn: [$sram getName] gets [dict size $landings] Metal5 landing straps"
}

pdngen

# Tie the TopMetal1 straps together on Metal5 across the rows, one net every seventh row, with a
# TopVia1 array at each crossing of a strap of its own net. These ties are added after pdngen:
# in its grid, Metal5 would be the next strap layer above the Metal1 rails and parallel to
# them, so pdngen takes every rail between two ties for an unconnected channel (PDN-0178) and
# stops when it cannot repair them (PDN-0179). A tie runs along the middle of a row, 1.6 um
# wide, because the rail via stacks under the other net's straps put Metal5 pads 1.26 um tall
# on every rail, and a wider tie would short to them.
set tie_width 1.6
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tie_step [expr {7 * $row_height}]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set units [$block getDbUnitsPerMicron]
set reference ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1" && [$via hasParams]} {
    set reference $via
    break
  }
}
if {$reference eq ""} {
  error "pdn: pdngen made no Metal5 to TopMetal1 via to take the cut rules from"
}

# Size the tie via from the reference's cut rules, as many cuts as fit the tie and the strap.
# pdngen pads one enclosure of the reference to centre its cuts, so the smaller of each pair is the rule.
set params [$reference getViaParams]
set bottom_enclosure [expr {min([$params getXBottomEnclosure], [$params getYBottomEnclosure])}]
set top_enclosure [expr {min([$params getXTopEnclosure], [$params getYTopEnclosure])}]
set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
foreach axis {X Y} {
  $params set${axis}BottomEnclosure $bottom_enclosure
  $params set${axis}TopEnclosure $top_enclosure
}
set cut_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
set cut_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
set rows [expr {int(($tie_width * $units - 2 * $enclosure + [$params getYCutSpacing]) / $cut_y)}]
set columns [expr {int(($tm1_width * $units - 2 * $enclosure + [$params getXCutSpacing]) / $cut_x)}]
$params setNumCutRows $rows
$params setNumCutCols $columns
set tie_via [odb::dbVia_create $block "tie_via5_6_${rows}x${columns}"]
$tie_via setViaParams $params
set via_box [$tie_via getBBox]
if {[$via_box getDY] > $tie_width * $units || [$via_box getDX] > $tm1_width * $units} {
  error "pdn: the tie via ([microns [$via_box getDX]] x [microns [$via_box getDY]] um) overhangs the tie or the strap"
}

# Collect the TopMetal1 straps of each net, and as keep-outs the SRAMs with their halo and every
# Metal5 shape that pdngen drew (the SRAMs' landing straps run past their halo), 0.5 um apart
set straps [dict create VDD {} VSS {}]
set clearance [expr {round(0.5 * $units)}]
set keepouts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal5} {
            lappend keepouts [list [expr {$x + [$box xMin] - $clearance}] [expr {$x + [$box xMax] + $clearance}] \
              [expr {$y + [$box yMin] - $clearance}] [expr {$y + [$box yMax] + $clearance}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        lappend keepouts [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}] \
          [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal1"} {
        dict lappend straps $net_name [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set halo [expr {round($::env(SRAM_HALO) * $units)}]
foreach sram [$block getInsts] {
  if {[$sram getMaster] eq $sram_master} {
    set box [$sram getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Lay the ties between the SRAMs' keep-outs
set half [expr {round($tie_width * $units / 2)}]
set step [expr {round($tie_step * $units)}]
set ties 0
set tie_vias 0
for {set y [expr {[$core yMin] + round(3.5 * $row_height * $units)}]} {$y + $half < [$core yMax]} {incr y $step} {
  set net_name [lindex {VDD VSS} [expr {$ties % 2}]]
  incr ties
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 kx1 ky0 ky1
    if {$y + $half <= $ky0 || $y - $half >= $ky1} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx0 > $sx0} { lappend cut [list $sx0 [expr {min($sx1, $kx0)}]] }
      if {$kx1 < $sx1} { lappend cut [list [expr {max($sx0, $kx1)}] $sx1] }
    }
    set spans $cut
  }
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach span $spans {
    lassign $span sx0 sx1
    set joined 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x0 x1 y0 y1
      if {$x0 >= $sx0 && $x1 <= $sx1 && $y - $half >= $y0 && $y + $half <= $y1} {
        odb::dbSBox_create $wire $tie_via [expr {($x0 + $x1) / 2}] $y STRIPE
        incr joined
      }
    }
    # A span that crosses no strap of its net would hang loose
    if {$joined > 0} {
      odb::dbSBox_create $wire $metal5 $sx0 [expr {$y - $half}] $sx1 [expr {$y + $half}] STRIPE
      incr tie_vias $joined
    }
  }
}
puts "pdn: $ties Metal5 ties of $tie_width um every $tie_step um, $tie_vias TopVia1 arrays of ${rows} x ${columns} cuts"

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage $::env(LANE_BUILD)/3_pdn.odb
