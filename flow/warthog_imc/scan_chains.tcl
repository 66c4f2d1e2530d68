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

# Add a lockup latch that holds a clk_fabric chain's last bit through the high phase for the clk_sample flops after it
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

# Stitch the top's own flops into the head of each chain, ahead of the four partitions. The flops are
# ordered clk_fabric first, then clk_sample, each group as a serpentine, and cut into consecutive slices,
# so only the slice that holds the change of clock needs a lockup latch. Slice sizes bring every chain
# to the same length within one flop, counting the partitions' own chains.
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
  set fabric_net [[$block findBTerm clk_fabric] getNet]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set share [expr {$target - [llength $lanes] * [lindex $lane_lengths $chain]}]
    if {$share < 1} {
      error "scan: chain $chain gets no flop of the top's own"
    }
    set slice [lrange $order $first [expr {$first + $share - 1}]]
    set slice_domains [lrange $domain $first [expr {$first + $share - 1}]]
    incr first $share

    # Keep a synchronizer's first stage off the end of the slice.
    if {[string match *first_stage* [[lindex $slice end] getName]] &&
        [lindex $slice_domains end] eq [lindex $slice_domains end-1]} {
      set slice [lreplace $slice end-1 end [lindex $slice end] [lindex $slice end-1]]
    }

    # Buffer the chain input from its port, and take the first partition off the port.
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set lane_pin [[$block findInst [lindex $lanes 0]] findITerm "scan_in\[$chain\]"]
    if {[$lane_pin getNet] ne $port_net} {
      error "scan: [lindex $lanes 0]/scan_in\[$chain\] is not on the port scan_in\[$chain\]"
    }
    $lane_pin disconnect
    set chain_net [odb::dbNet_create $block "scan_top${chain}_in"]
    add_scan_buffer $block "scan_top_in_buffer$chain" $port_net $chain_net {*}[[lindex $slice 0] getLocation]

    # Link the flops, with a lockup latch where the clock changes.
    set previous_domain ""
    set latches 0
    foreach flop $slice flop_domain $slice_domains {
      if {$previous_domain eq "clk_fabric" && $flop_domain eq "clk_sample"} {
        set chain_net [add_lockup_latch $block "scan_lockup$chain" $chain_net $fabric_net {*}[$flop getLocation]]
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

    # Hand the chain to the first partition, which samples on clk_sample.
    if {$previous_domain eq "clk_fabric"} {
      set chain_net [add_lockup_latch $block "scan_lockup$chain" $chain_net $fabric_net {*}[[lindex $slice end] getLocation]]
      incr latches
    }
    $lane_pin connect $chain_net
    set length [expr {[llength $slice] + [llength $lanes] * [lindex $lane_lengths $chain]}]
    puts "scan: chain $chain has $length flops, [llength $slice] of the top's own, $latches lockup latches"
  }
  if {$first != [llength $order]} {
    error "scan: $first of [llength $order] flops of the top's own are stitched"
  }
}
