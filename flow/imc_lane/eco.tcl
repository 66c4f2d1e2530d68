# imc_lane ECO on the routed database

source $::env(COMMON_FLOW_DIR)/open.tcl
source $::env(COMMON_FLOW_DIR)/timing.tcl
source $::env(COMMON_FLOW_DIR)/area.tcl

open_stage $::env(LANE_BUILD)/8_route.odb
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LANE_BUILD)/reports
file mkdir $reports
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LANE_BUILD)/8_route_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record where every instance stands, so that the nets of moved and new cells can be rerouted
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Buffer the SRAM pins within a quarter of the SRAM's slew and load limits at the slow corner.
# The tap store's registers sit south of the SRAM, 0.2 to 0.4 mm from pins along its edge, and the router
# detours these nets to twice that length. A buffer just outside the pin halo takes the long wire off the
# pin, where repair_design buffers at the far end and leaves the wire on the pin.
proc pin_side_location {iterm offset} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set side [expr {2 * $x < [$box xMin] + [$box xMax] ? -1 : 1}]
  return [list [expr {[microns $x] + $side * $offset}] [microns $y]]
}

remove_fillers
global_route -start_incremental
set sram_slew_limit [expr {0.75 * 0.5952}]
set sram_load_limit [expr {0.75 * 0.064e-12}]
set pin_offset [expr {$::env(SRAM_PIN_HALO) + 2.0}]
set pin_buffers 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_NAME)" *]] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set location [pin_side_location $iterm $pin_offset]
  if {[$iterm isInputSignal]} {
    set slew [get_property $pin slew_max]
    if {$slew > $sram_slew_limit} {
      puts "eco: buffer [get_full_name $pin] at slew $slew ns"
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 -location $location -buffer_name sram_input_buffer
      incr pin_buffers
    }
  } elseif {[$iterm isOutputSignal]} {
    set load [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
    if {$load > $sram_load_limit} {
      puts "eco: buffer [get_full_name $pin] at load [format %.1f [expr {$load * 1e15}]] fF"
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name sram_output_buffer
      incr pin_buffers
    }
  }
}
puts "eco: $pin_buffers buffers at SRAM pins"

# A diode just outside the pin halo at each SRAM input listed in sram_pin_diodes.txt: the stricter antenna deck
# (scripts/check_antenna_strict.sh) counts the SRAM's inner Metal2, which its abstract does not carry, with the
# partition's wire
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set sram_diodes 0
set file [open $::env(LANE_FLOW_DIR)/sram_pin_diodes.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "eco: no connected pin $inst_name/$pin_name for a diode"
  }
  lassign [pin_side_location $iterm $pin_offset] x y
  set diode [odb::dbInst_create $block $diode_master "sram_pin_diode_[incr sram_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation [database_units $x] [expr {[database_units $y] - [$diode_master getHeight] / 2}]
  $diode setPlacementStatus PLACED
  puts [format "eco: diode %s on %s beside %s/%s at (%.2f, %.2f) um" [$diode getName] [$net getName] $inst_name \
    $pin_name $x $y]
}
close $file
puts "eco: $sram_diodes SRAM pin diodes"

# Buffer the slow stages of the paths within 0.15 ns of setup, found with the routed parasitics: a
# driver whose output slew exceeds 0.45 ns drives a long wire, so a buf_8 beside it takes its loads.
# Buffer trees that placement built of single-drive buffers along an SRAM's pin edge need this.
set setup_margin 0.15
set slew_limit 0.45
set stage_master [[ord::get_db] findMaster sg13g2_buf_8]
set slow_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -to [get_clocks clk_sample] -corner slow \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
  if {[$path_end check_role] eq "recovery"} {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $slow_nets [$net getName]]} {
      dict set slow_nets [$net getName] [list $net $iterm $slew [get_property $path_end slack]]
    }
  }
}
# Any other driver slower than 1.5 ns at slow gets the same buffer, well inside the 2.5 ns limit of the
# cells' Liberty, since sign-off's extraction can give a long wire more than the routed estimate here.
set electrical_limit 1.5
foreach pin [get_pins -filter "direction == output" */*] {
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew <= $electrical_limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $slow_nets [$net getName]]} {
    dict set slow_nets [$net getName] [list $net $iterm $slew [get_property $pin slack_max]]
  }
}
set stage_buffers 0
dict for {name item} $slow_nets {
  lassign $item net driver slew slack
  set buffer [odb::dbInst_create $block $stage_master "slow_stage_buffer_[incr stage_buffers]"]
  set far [odb::dbNet_create $block "[$buffer getName]_net"]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $far
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far
  lassign [$driver getAvgXY] found x y
  $buffer setLocation [expr {$x - [$stage_master getWidth] / 2}] [expr {$y - [$stage_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s/%s drives %s at %.3f ns on a path of %.3f ns slack: buffer %s beside it" \
    [[$driver getInst] getName] [[$driver getMTerm] getName] $name $slew $slack [$buffer getName]]
}
puts "eco: $stage_buffers slow stages buffered"

# Repair what is left, then legalize with every unchanged cell locked, so that only new and resized cells move.
# The buffered SRAM outputs keep their extracted load in this session, so repair_design still counts them
# and leaves them, since the SRAM drives them.
repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, then the antennas, and fill again.
# Rerouted long nets can break the antenna rule again, so repair and route up to three times.
set route_arguments [list -output_drc $reports/9_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $reports/9_eco_antennas.txt
set antennas [ant::antenna_violation_count]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/9_eco_antennas.txt
  set antennas [ant::antenna_violation_count]
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $antennas antenna violations, $violations router violations"
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_utilization "after the ECO"

# Write the database before any extraction, which drops the router's patches
write_stage $::env(LANE_BUILD)/9_eco.odb
write_def $::env(LANE_BUILD)/9_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LANE_BUILD)/9_eco.v
puts "eco: wrote $::env(LANE_BUILD)/9_eco.def and $::env(LANE_BUILD)/9_eco.v"
