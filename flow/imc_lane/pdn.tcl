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

# Metal5 stays for signals over the rows: pdngen cannot join Metal5 straps lying between the
# rails (PDN-0179), and straps on the rails would put via rows across every vertical track.
# Metal5 carries supply only over the SRAMs, below.

# TopMetal1 carries the partition's current from the north edge to the south, so each net
# gets a quarter of the width: 10 um straps every 40 um, the pattern centred on the core.
set tm1_width 10.0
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

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage $::env(LANE_BUILD)/3_pdn.odb
