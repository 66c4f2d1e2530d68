# Partition pin order

# South edge, west to east, by the data flow: the broadcast under the filter, the lane's own
# output and the neighbour outputs beside it, the control buses at the east end.
set ::south_pins {
  bc_valid bc_i0 bc_q0 bc_i1 bc_q1 bc_i2 bc_q2 bc_i3 bc_q3
  lane_valid lane_i lane_q
  nb_valid nb_i nb_q
  clk_sample rst_sample_n
  tune_state tune_load
  cfg_adapt cfg_window
  corr_valid corr_beat corr_state corr_data
  upd_valid upd_beat upd_state upd_data
  mem_req mem_lane mem_write mem_state mem_word mem_wdata mem_ack mem_rdata
  mbist_start mbist_done mbist_fail
  test_mode scan_en lane_id
}

# chain ends, bit 0 to the south
set ::west_pins {scan_in}
set ::east_pins {scan_out}

# Block terminals of a port or bus, most significant bit first
proc bus_terms {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend bits [list $bterm 0]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
      lappend bits [list $bterm $index]
    }
  }
  return [lmap bit [lsort -integer -decreasing -index 1 $bits] {lindex $bit 0}]
}

# Block terminals of a list of ports and buses, in order
proc ordered_terms {block buses} {
  set terms {}
  foreach bus $buses {
    set bits [bus_terms $block $bus]
    if {[llength $bits] == 0} {
      error "pins: no port named $bus"
    }
    lappend terms {*}$bits
  }
  return $terms
}
