# Scan replacement and stitching

# scan twin of each flop that synthesis maps to
set ::scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_buffer sg13g2_buf_2

proc is_scan_flop {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

# Replace every flop by its scan twin, keeping its name and nets, with SCE on the scan enable.
# The odb swap is used because swapMaster needs equal pin lists and scan_replace crashes once the grid exists.
proc replace_scan_flops {block enable_net} {
  set db [ord::get_db]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      if {[regexp {^sg13g2_df} $master]} {
        error "scan: flop [$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr replaced
  }
  puts "scan: replaced $replaced flops by scan flops"
  return $replaced
}

# Output pin of the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Remove a net that drives nothing, with the tie or buffer that drove it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match sg13g2_buf* $master]} {
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
      remove_dead_net $input_net
    }
  }
}

# Add a buffer from one net to another, placed at a point
proc add_scan_buffer {block name input_net output_net x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Order one chain's flops as a serpentine of columns from west to east (lsort is stable)
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set west [tcl::mathfunc::min {*}$xs]

  # A column of width sqrt(2 h w / n) gives the shortest chain in a uniform band.
  set column_width [expr {max([database_units 5.0], sqrt(2.0 * $height * $width / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    set column [expr {int(([lindex $flop 1] - $west) / $column_width)}]
    set rank [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend keyed [list [lindex $flop 0] $column $rank]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap flop $keyed {lindex $flop 0}]
}

# Stitch every scan flop into balanced chains by location, chain k from scan_in[k] to scan_out[k]
proc stitch_scan_chains {block chain_count} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $chain_count} {
    error "scan: $count scan flops cannot fill $chain_count chains"
  }

  # Give chain k the k-th band of flops from the south, all bands within one flop of each other.
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 2 $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set order [serpentine [lrange $flops $first $last]]

    # Keep a synchronizer's first stage off the chain end.
    if {[string match *first_stage* [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Buffer the chain input from its port.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set head [lindex $order 0]
    set chain_net [odb::dbNet_create $block "scan_chain${chain}_in"]
    add_scan_buffer $block "scan_in_buffer$chain" $port_net $chain_net {*}[$head getLocation]

    # Link each flop's Q to the next flop's SCD.
    foreach flop $order {
      [$flop findITerm SCD] connect $chain_net
      set output [$flop findITerm Q]
      set chain_net [$output getNet]
      if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]_q"]
        $output connect $chain_net
      }
    }

    # Give the chain output its own net and buffer, in place of the constant that held it low.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant_net [$port getNet]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $port connect $port_net
    add_scan_buffer $block "scan_out_buffer$chain" $chain_net $port_net {*}[[lindex $order end] getLocation]
    remove_dead_net $constant_net

    puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
