# Top scan chains

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop count of each chain of a partition, as its stitcher splits its flops
proc lane_chain_lengths {netlist chain_count} {
  set file [open $netlist]
  set flops [regexp -all {\msg13g2_sdf\w+\s} [read $file]]
  close $file
  if {$flops < $chain_count} {
    error "scan: $netlist holds $flops scan flops"
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $flops / $chain_count - $chain * $flops / $chain_count}]
  }
  return $lengths
}

# Add a lockup latch, open while the given clock is low, that holds the last bit of that clock's flops through its
# high phase for the flops of the other clock after it
proc add_lockup_latch {block name input_net clock_net x y} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_b]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $input_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Stitch the top's own flops into the tail of each chain, after the four partitions, so that the partitions'
# scan pins keep the connections of the RTL. The flops are ordered clk_fabric first, then clk_sample, each group
# as a serpentine, and cut into consecutive slices, so that every chain ends on a clk_sample flop, as its scan_out
# port is timed, and only the slices that hold clk_fabric flops need lockup latches. Slice sizes bring every
# chain to the same length within one flop, counting the partitions' own chains.
proc stitch_top_chains {block chain_count lane_lengths lanes} {
  set groups [dict create clk_fabric {} clk_sample {}]
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $groups $port]} {
      error "scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $port [list $inst $x $y]
  }
  set fabric [serpentine [dict get $groups clk_fabric]]
  set sample [serpentine [dict get $groups clk_sample]]
  set order [concat $fabric $sample]
  set domain [concat [lrepeat [llength $fabric] clk_fabric] [lrepeat [llength $sample] clk_sample]]
  puts "scan: [llength $fabric] clk_fabric and [llength $sample] clk_sample flops of the top's own"

  # slice sizes from the lanes' chains
  set lane_total [expr {[llength $lanes] * [tcl::mathop::+ {*}$lane_lengths]}]
  set total [expr {[llength $order] + $lane_total}]
  set first 0
  set clock_nets [dict create clk_sample [[$block findBTerm clk_sample] getNet] clk_fabric [[$block findBTerm clk_fabric] getNet]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set share [expr {$target - [llength $lanes] * [lindex $lane_lengths $chain]}]
    if {$share < 1} {
      error "scan: chain $chain gets no flop of the top's own"
    }
    set slice [lrange $order $first [expr {$first + $share - 1}]]
    set slice_domains [lrange $domain $first [expr {$first + $share - 1}]]
    incr first $share

    # Keep a synchronizer's first stage off the end of the slice, which ends the chain.
    if {[string match *first_stage* [[lindex $slice end] getName]] &&
        [lindex $slice_domains end] eq [lindex $slice_domains end-1]} {
      set slice [lreplace $slice end-1 end [lindex $slice end] [lindex $slice end-1]]
    }

    # Take the last partition's scan output off the port, and start the slice from it.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set lane_pin [[$block findInst [lindex $lanes end]] findITerm "scan_out\[$chain\]"]
    if {[$lane_pin getNet] ne $port_net} {
      error "scan: [lindex $lanes end]/scan_out\[$chain\] is not on the port scan_out\[$chain\]"
    }
    $lane_pin disconnect
    set chain_net [odb::dbNet_create $block "scan_top${chain}_in"]
    $lane_pin connect $chain_net

    # Link the flops after the partitions, which shift on clk_sample, with a lockup latch on the launching clock
    # where the clock changes.
    set previous_domain clk_sample
    set latches 0
    foreach flop $slice flop_domain $slice_domains {
      if {$flop_domain ne $previous_domain} {
        set chain_net [add_lockup_latch $block "scan_lockup${chain}_$latches" $chain_net \
          [dict get $clock_nets $previous_domain] {*}[$flop getLocation]]
        incr latches
      }
      [$flop findITerm SCD] connect $chain_net
      set output [$flop findITerm Q]
      set chain_net [$output getNet]
      if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block "scan_top${chain}_[$flop getName]_q"]
        $output connect $chain_net
      }
      set previous_domain $flop_domain
    }

    # Buffer the chain's end, a clk_sample flop, to its port.
    if {$previous_domain ne "clk_sample"} {
      error "scan: chain $chain ends on a $previous_domain flop"
    }
    add_scan_buffer $block "scan_top_out_buffer$chain" $chain_net $port_net {*}[[lindex $slice end] getLocation]
    set length [expr {[llength $slice] + [llength $lanes] * [lindex $lane_lengths $chain]}]
    puts "scan: chain $chain has $length flops, [llength $slice] of the top's own, $latches lockup latches"
  }
  if {$first != [llength $order]} {
    error "scan: $first of [llength $order] flops of the top's own are stitched"
  }
}
