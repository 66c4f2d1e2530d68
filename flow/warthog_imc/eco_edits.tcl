# Edits of the top's routed ECO that the repair commands don't make: the sample tree's spread with a partition's inner
# paths counted, the clock pins' slew, and long wires whose routed load the placement estimate doesn't see

# Shortest or longest clock path inside a hardened block, from its Liberty view
proc liberty_clock_tree_path {file kind} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "eco: $file has no ${kind}_clock_tree_path"
  }
  return $value
}

# Earliest and latest late arrival of the rising edge over the sinks of a clock, at the slow corner: registers and
# SRAM clock pins by their own arrival, a hardened block by the arrival at its pin plus its shortest or longest inner path
proc clock_sink_spread {root inner_ranges} {
  set earliest ""
  set latest ""
  foreach net [clock_branch_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      set early $arrival
      set late $arrival
      set master [[$inst getMaster] getName]
      if {[dict exists $inner_ranges $master]} {
        lassign [dict get $inner_ranges $master] inner_min inner_max
        set early [expr {$arrival + $inner_min}]
        set late [expr {$arrival + $inner_max}]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [list $earliest $latest]
}

# Put the clock sinks of a net behind a new buffer at their centre
proc clock_sink_buffer {net buffer_name} {
  set block [ord::get_db_block]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [is_clock_sink $iterm] ? $iterm : [continue]}}]
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set name "[$net getName]_slew_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] $name]
  set leaf [odb::dbNet_create $block "[$net getName]_slew"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  foreach sink $sinks {
    $sink connect $leaf
  }
  $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $buffer setPlacementStatus PLACED
  return $name
}

# Give the driver of each clock net whose sinks see more than the given slew at the slow corner the next larger
# buffer, or where it is the largest, a buffer beside the sinks
proc upsize_slow_clock_leaves {roots limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach root $roots {
    foreach net [clock_branch_nets $root] {
      set worst 0.0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          continue
        }
        if {![is_clock_sink $iterm]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $limit || $driver eq ""} {
        continue
      }
      set at [lsearch -exact $sizes [[$driver getMaster] getName]]
      if {$at < 0 || $at == [llength $sizes] - 1} {
        # The largest driver already: a leaf buffer beside the sinks takes them
        set buffer [clock_sink_buffer $net sg13g2_buf_8]
        puts [format "eco: clock net %s: sink slew %.3f ns, driver %s: the sinks go behind %s" [$net getName] $worst \
          [[$driver getMaster] getName] $buffer]
        incr resized
        continue
      }
      set larger [lindex $sizes [expr {$at + 1}]]
      puts [format "eco: clock net %s: sink slew %.3f ns, %s from %s to %s" [$net getName] $worst [$driver getName] \
        [[$driver getMaster] getName] $larger]
      $driver swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
  }
  return $resized
}

# Put a buffer beside the driver of each signal net whose driver pin's slew at the slow corner exceeds the given
# slew, the buffer taking every load. Routed detours make such loads several times the estimate's,
# so the repair commands, which estimate the nets they visit, leave them. The buffers are kept from later repair.
proc buffer_slow_drivers {limit buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0 || [[[$driver getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $limit} {
      lappend found [list $net $driver $slew]
    }
  }

  # Number the buffers after those of an earlier pass, since a name that exists already gives no cell and no net
  set number 0
  foreach inst [$block getInsts] {
    if {[regexp {^long_wire_buffer_([0-9]+)$} [$inst getName] -> existing] && $existing > $number} {
      set number $existing
    }
  }
  set added 0
  foreach item $found {
    lassign $item net driver slew
    incr added
    set name "long_wire_buffer_[incr number]"
    set buffer [odb::dbInst_create $block $master $name]
    set far [odb::dbNet_create $block "${name}_net"]
    if {$buffer eq "NULL" || $far eq "NULL"} {
      error "eco: $name or its net exists already"
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $far
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    puts [format "eco: %s drives %s at %.3f ns: %s takes its loads" [[$driver getInst] getName] \
      [$net getName] $slew $name]
  }
  return $added
}

# Run a repair, leaving out a net that it cannot buffer. repair_timing -hold can pick a driver, find no load
# to put the delay before (RSZ-3015) and stop with RSZ-3009: hold that net, run the repair again, and free
# the held nets at the end. A repair that stops on a net whose global route misses pins (RSZ-0074) keeps
# what it did and is not run again, since running it again crashed (run T15).
proc repair_leaving_out {command} {
  set held {}
  while 1 {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} {
      break
    }
    if {[regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $output -> name]} {
      puts "eco: the repair stopped on net $name, whose global route misses pins, and is not run again"
      break
    }
    if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} "$output $message" -> pin] || [llength $held] >= 5} {
      error $message
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set_dont_touch $net
    lappend held $net
    puts "eco: the repair stopped at net [get_full_name $net], so the net is held and the repair runs again"
  }
  foreach net $held {
    unset_dont_touch $net
  }
  return [llength $held]
}

# Late arrival of the rising edge at each partition's clock pin
proc partition_pin_arrivals {lanes} {
  set arrivals [dict create]
  foreach lane $lanes {
    dict set arrivals $lane [get_property [sta::find_pin $lane/clk_sample] arrival_max_rise]
  }
  return $arrivals
}

# Delay each partition's clock pin that arrives over the tolerance before the latest one by a chain of delay cells
# ahead of its leaf driver, towards the latest and at most 0.1 ns beyond it, so that every early pin gets a chain
# that the second pass can resize. The partitions are balanced among themselves
# apart from the registers' leaves: judged with their shortest inner path against a window on the latest sink,
# each early partition was taken 0.05 ns beyond the latest one, and the window then moved with it (run T16).
proc balance_partition_pins {lanes stages tolerance} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [clock_branch_nets [$block findNet clk_sample]] {
    dict set nets [$net getName] 1
  }
  set arrivals [partition_pin_arrivals $lanes]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set added 0
  dict for {lane arrival} $arrivals {
    set deficit [expr {$latest - $arrival}]
    if {$deficit <= $tolerance} {
      continue
    }
    set chain {}
    foreach stage $stages {
      lassign $stage cell delay
      while {$deficit - $delay > -min(0.5 * $delay, 0.1)} {
        lappend chain $cell
        set deficit [expr {$deficit - $delay}]
      }
    }
    set leaf [[[$block findInst $lane] findITerm clk_sample] getNet]
    set driver [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [clock_input [$driver getInst] $nets]
    lassign [[$driver getInst] getLocation] x y
    set upstream [$input getNet]
    foreach cell $chain {
      set name "clkdelay_[incr ::clock_delay_cells]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set stage_net [odb::dbNet_create $block ${name}_net]
      $stage_net setSigType CLOCK
      [$inst findITerm A] connect $upstream
      [$inst findITerm X] connect $stage_net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set upstream $stage_net
      incr added
    }
    $input connect $upstream
    puts [format "eco: %s clock pin %.3f ns, %.3f ns before the latest: %d delay cells" $lane $arrival \
      [expr {$latest - $arrival}] [llength $chain]]
  }
  return $added
}

# Tune the partitions' clock pins onto the latest one by resizing the delay cells ahead of their leaf drivers, timed
# after each swap on the routed wires: a weaker cell on the earliest pin, or a stronger one on the latest where it
# stands alone beyond the tolerance. New cells time without wires here, so only resizing is judged this way.
set ::slower_clock_cell {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc tune_partition_pins {lanes tolerance} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [clock_branch_nets [$block findNet clk_sample]] {
    dict set nets [$net getName] 1
  }
  set swaps 0
  for {set step 0} {$step < 40} {incr step} {
    set arrivals [partition_pin_arrivals $lanes]
    set order [lsort -real -stride 2 -index 1 [dict get $arrivals]]
    lassign [lrange $order 0 1] earliest first
    set latest [lindex $order end-1]
    set last [lindex $order end]
    set second [lindex $order end-2]
    if {$last - $first <= $tolerance} {
      break
    }
    # Speed up a latest pin that stands alone, otherwise slow down the earliest
    if {$last - $second > $tolerance} {
      set lane $latest
      set map $::faster_clock_cell
      set goal [expr {$second + $tolerance / 2}]
    } else {
      set lane $earliest
      set map $::slower_clock_cell
      set goal [expr {$last - $tolerance / 2}]
    }
    set leaf [[[$block findInst $lane] findITerm clk_sample] getNet]
    set chain [leaf_delay_chain $leaf $nets]
    set options [lmap inst $chain {expr {[dict exists $map [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $options] == 0} {
      puts "eco: $lane has no delay cell left to resize"
      break
    }
    # Take the swap whose result lands nearest the goal
    set before [dict get $arrivals $lane]
    set best ""
    foreach inst $options {
      set old [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [dict get $map [$old getName]]]
      set after [get_property [sta::find_pin $lane/clk_sample] arrival_max_rise]
      $inst swapMaster $old
      set miss [expr {abs($after - $goal)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $inst $miss $after]
      }
    }
    lassign $best inst miss after
    if {abs($before - $goal) <= $miss} {
      puts "eco: no resize brings $lane nearer [format %.3f $goal] ns"
      break
    }
    set old [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $map $old]]
    incr swaps
    puts [format "eco: %s clock pin %.3f to %.3f ns, %s from %s to %s" $lane $before $after [$inst getName] $old \
      [dict get $map $old]]
  }
  set arrivals [partition_pin_arrivals $lanes]
  puts [format "eco: partition clock pins from %.3f to %.3f ns after %d resized cells" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $swaps]
  return $swaps
}

# Delay cells that drive one leaf alone, found upwards from its driver through buffers and delay cells whose
# output feeds nothing else but antenna diodes
proc leaf_own_delay_cells {net} {
  set cells {}
  set inst [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  while {$inst ne ""} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$input eq ""} {
      break
    }
    set upstream_net [$input getNet]
    set upstream [lindex [lmap iterm [$upstream_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {$upstream eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$upstream getMaster] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$upstream_net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    if {[string match clkdelay_* [$upstream getName]]} {
      lappend cells $upstream
    }
    set inst $upstream
  }
  return $cells
}

# Take a delay cell out of its chain: its loads join its input net, which is routed again
set ::rejoined_nets [dict create]
proc remove_delay_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  dict set ::rejoined_nets [$in_net getName] $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Bring each leaf that arrives over the tolerance after the limit back towards it: first faster masters for the
# delay cells that drive it alone, one swap at a time and timed after each, then, where every such cell is as
# fast as it gets, the cell whose removal lands nearest the limit. A cell that the tree stage placed for the
# estimate's arrival can end a leaf 0.3 ns late once the leaf's long wires are routed (run T17).
proc trim_late_leaves {root inner_delays limit tolerance} {
  set swaps 0
  set removed 0
  set left 0
  foreach leaf [clock_leaf_arrivals $root $inner_delays] {
    lassign $leaf net arrival
    if {$arrival <= $limit + $tolerance} {
      continue
    }
    for {set step 0} {$step < 12 && $arrival > $limit + $tolerance} {incr step} {
      set chain [leaf_own_delay_cells $net]
      set best ""
      set best_delay 0.0
      foreach inst $chain {
        if {![dict exists $::faster_clock_cell [[$inst getMaster] getName]]} {
          continue
        }
        set name [$inst getName]
        set delay [expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        $best swapMaster [[ord::get_db] findMaster [dict get $::faster_clock_cell [[$best getMaster] getName]]]
        incr swaps
        set arrival [leaf_arrival $net $inner_delays]
        continue
      }
      if {[llength $chain] == 0} {
        break
      }
      # Every own cell is as fast as it gets: remove the one whose delay lies nearest the excess
      set excess [expr {$arrival - $limit}]
      set best ""
      foreach inst $chain {
        set name [$inst getName]
        set delay [expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
        if {$best eq "" || abs($delay - $excess) < abs([lindex $best 1] - $excess)} {
          set best [list $inst $delay]
        }
      }
      if {[lindex $best 1] > $excess + 0.1} {
        break
      }
      remove_delay_cell [lindex $best 0]
      incr removed
      set arrival [leaf_arrival $net $inner_delays]
    }
    if {$arrival > $limit + $tolerance} {
      incr left
    }
  }
  puts [format "clocks: late leaves of %s trimmed towards %.3f ns by %d faster and %d removed delay cells, %d still late" \
    [$root getName] $limit $swaps $removed $left]
  return [expr {$swaps + $removed}]
}

# Delay each leaf whose earliest sink arrives over the tolerance before the target by a chain of delay cells ahead
# of its driver, as far as its latest sink stays under the ceiling. A leaf along the strip spreads its sinks by
# 0.1 ns, and judged by its latest sink it left its earliest 0.1 ns under the window (run T17).
proc balance_early_leaves {root inner_delays stages target ceiling tolerance} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [clock_branch_nets $root] {
    dict set nets [$net getName] 1
  }
  set added 0
  set delayed 0
  set leaves 0
  foreach net [clock_branch_nets $root] {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {[dict exists $inner_delays [[$inst getMaster] getName]]} {
        set arrival [expr {$arrival + [dict get $inner_delays [[$inst getMaster] getName]]}]
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    incr leaves
    set deficit [expr {min($target - [tcl::mathfunc::min {*}$arrivals], $ceiling - [tcl::mathfunc::max {*}$arrivals])}]
    if {$deficit <= $tolerance} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [clock_input [$driver getInst] $nets]
    if {$input eq ""} {
      error "eco: no clock input on the driver of [$net getName]"
    }
    lassign [[$driver getInst] getLocation] x y
    set chain {}
    foreach stage $stages {
      lassign $stage cell delay
      while {$deficit - $delay > -$tolerance} {
        lappend chain $cell
        set deficit [expr {$deficit - $delay}]
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set upstream [$input getNet]
    foreach cell $chain {
      set name "clkdelay_[incr ::clock_delay_cells]"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set stage_net [odb::dbNet_create $block ${name}_net]
      $stage_net setSigType CLOCK
      [$inst findITerm A] connect $upstream
      [$inst findITerm X] connect $stage_net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set upstream $stage_net
      incr added
    }
    $input connect $upstream
    incr delayed
  }
  puts [format "clocks: %d of %d leaves of %s delayed towards %.3f ns by %d cells, none beyond %.3f ns" $delayed $leaves \
    [$root getName] $target $added $ceiling]
  return $added
}
