# Clock tree helpers

# Clock pins of the macros on a clock net
proc macro_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Nets of the tree below a root net, through buffers and, if asked, through clock gates
proc clock_tree_nets {root {through_gates 0}} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![string match sg13g2_buf* [$master getName]] &&
          !($through_gates && [string match sg13g2_slgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Sinks of a net, its driver left out
proc net_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# Hang a macro's clock pins on the nearest leaf of the ungated tree that has room for them
proc hang_on_leaf {pins root max_fanout} {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [clock_tree_nets $root] {
    set loads [net_loads $net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf || $loads + [llength $pins] > $max_fanout} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clocks: no leaf of [$root getName] has room for [llength $pins] more sinks"
  }
  foreach pin $pins {
    $pin connect $best
  }
  puts [format "clocks: %s on leaf %s, %d sinks, driver %.1f um away" \
    [join [lmap pin $pins {format %s/%s [[$pin getInst] getName] [[$pin getMTerm] getName]}] ", "] \
    [$best getName] [net_loads $best] [microns $best_distance]]
}

# Split each net of the tree that drives more than max loads into groups, west to east, each behind a new buffer.
# The builder leaves 16 loads on a root where the H-tree's upper levels get no buffer.
proc split_wide_clock_nets {root max buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set added 0
  foreach net [clock_tree_nets $root 1] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $max} {
      continue
    }
    set groups [expr {([llength $loads] + $max - 1) / $max}]
    if {$groups > $max} {
      error "clocks: [$net getName] has [llength $loads] loads, too many to split once"
    }
    set keyed [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        lassign [[lindex $member 0] getAvgXY] found member_x member_y
        incr x $member_x
        incr y $member_y
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_split_$added"]
      set branch [odb::dbNet_create $block "[$net getName]_split$group"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        [lindex $member 0] connect $branch
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "clocks: split [$net getName], [llength $loads] loads, into $groups branches"
  }
  return $added
}

# Insertion delay, skew and clock-pin slew of a clock, in a session with one corner. The registers
# count from their late rising arrival; the macros' clock pins are given against the registers' mean.
proc clock_tree_summary {clock corner} {
  set registers {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match sg13g2_slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lines {}
  lappend lines [format "clocks: %s at %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $corner [llength $registers] $earliest $latest $mean [expr {$latest - $earliest}]]

  # macro clock pins against the registers
  set macros [get_cells -hierarchical * -filter "ref_name == $::env(SRAM_NAME)" -quiet]
  foreach pin [get_pins -of_objects $macros -filter "direction == input" -quiet] {
    if {[get_property $pin lib_pin_name] ni {A_CLK A_BIST_CLK}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend lines [format "clocks: %s at %.3f ns, %+.3f ns from the registers' mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
  }

  # Walk the clock network up from the sinks, through buffers and the clock pins of gates, and read the slew at every load on it.
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach pin [get_pins -of_objects $macros -filter "direction == input" -quiet] {
    if {[get_property $pin lib_pin_name] in {A_CLK A_BIST_CLK}} {
      lappend sinks $pin
    }
  }
  set visited [dict create]
  set queue [get_nets -of_objects $sinks]
  set worst [dict create tree {0.0 none} sinks {0.0 none}]
  set loads 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    foreach pin [get_pins -of_objects $net -quiet] {
      if {[get_property $pin direction] eq "input"} {
        incr loads
        set slew [get_property $pin slew_max]
        set kind [expr {[get_property $pin lib_pin_name] eq "A" ? "tree" : "sinks"}]
        if {$slew > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slew [get_full_name $pin]]
        }
        continue
      }
      foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input" -quiet] {
        if {[get_property $input lib_pin_name] in {A CLK}} {
          lappend queue {*}[get_nets -of_objects $input -quiet]
        }
      }
    }
  }
  lassign [dict get $worst sinks] sink_slew sink_pin
  lassign [dict get $worst tree] tree_slew tree_pin
  lappend lines [format "clocks: %s at %s: worst slew %.0f ps at a clock pin (%s), %.0f ps inside the tree (%s), %d loads" \
    $clock $corner [expr {1000 * $sink_slew}] $sink_pin [expr {1000 * $tree_slew}] $tree_pin $loads]
  return $lines
}
