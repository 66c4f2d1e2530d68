# Pin placement

source $::env(COMMON_FLOW_DIR)/open.tcl
open_stage $::env(TOP_BUILD)/2_2_macros.odb
set block [ord::get_db_block]

# Bits of a bus, most significant first.
proc bus_bits {name msb} {
  set bits {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly along a stretch of one edge, in the order given.
proc spread_pins {pins edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      error "pins: $pin is not a port of the design"
    }
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer Metal2 -location [list $position [microns [$die yMin]]] \
        -pin_size {0.26 1.0} -force_to_die_boundary -placed_status
    } else {
      place_pin -pin_name $pin -layer Metal3 -location [list [microns [$die xMin]] $position] \
        -pin_size {1.0 0.26} -force_to_die_boundary -placed_status
    }
    set position [expr {$position + $step}]
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um, %.2f um apart" [llength $pins] $edge $from $to $step]
}

# Each lane's converter and decimator pins, I before Q, most significant bit first.
proc lane_pins {lane} {
  return [concat [bus_bits adc_i$lane 11] [bus_bits adc_q$lane 11] [bus_bits dec_i$lane 13] [bus_bits dec_q$lane 13]]
}

proc lane_box {lane} {
  return [[[ord::get_db_block] findInst u_lane$lane] getBBox]
}

# south edge under the lanes, adc_valid at the west end and dec_valid at the east end
spread_pins [concat adc_valid [lane_pins 0]] south [microns [[lane_box 0] xMin]] [microns [[lane_box 0] xMax]]
spread_pins [lane_pins 1] south [microns [[lane_box 1] xMin]] [microns [[lane_box 1] xMax]]
spread_pins [lane_pins 2] south [microns [[lane_box 2] xMin]] [microns [[lane_box 2] xMax]]
spread_pins [concat [lane_pins 3] dec_valid] south [microns [[lane_box 3] xMin]] [microns [[lane_box 3] xMax]]

# south edge under the centre column: sample clock, AHB-Lite, fabric clock
set centre [concat clk_sample ahb_hsel [bus_bits ahb_haddr 15] [bus_bits ahb_htrans 1] ahb_hwrite \
  [bus_bits ahb_hsize 2] [bus_bits ahb_hwdata 31] ahb_hready [bus_bits ahb_hrdata 31] ahb_hreadyout ahb_hresp clk_fabric]
spread_pins $centre south [microns [[lane_box 1] xMax]] [microns [[lane_box 2] xMin]]

# west edge beside the strip, from south to north
set west [concat [bus_bits tune_state 7] rst_sample_n rst_fabric_n test_mode scan_en [bus_bits scan_in 7] [bus_bits scan_out 7]]
set core [$block getCoreArea]
spread_pins $west west [microns [$core yMin]] [microns [[lane_box 0] yMin]]

# check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}

write_stage $::env(TOP_BUILD)/2_3_pins.odb
