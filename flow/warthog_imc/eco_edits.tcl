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
