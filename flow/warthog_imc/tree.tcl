# Clock tree balancing at the top

# Nets of a tree below a root net, through buffers, delay cells and the clock pins of gates
proc clock_branch_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} $master] &&
          !([string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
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

# Clock sinks of a net: register clock pins and the clock pins of macros
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^sg13g2_s?df} [$master getName]] || [$master getType] eq "BLOCK"}]
}

# Input pin of an instance that a clock net of the set reaches
proc clock_input {inst nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $nets [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  return ""
}

# Put the sinks of every net that also drives further tree cells behind a buffer of their own, so that each sink hangs
# on a leaf whose arrival can be set alone. Dummy loads of the builder do not count as tree cells.
proc isolate_clock_sinks {root buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set added 0
  foreach net [clock_branch_nets $root] {
    set sinks {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr tree
      }
    }
    if {[llength $sinks] == 0 || $tree == 0} {
      continue
    }
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set buffer [odb::dbInst_create $block $master "[$net getName]_sinks_buffer"]
    set leaf [odb::dbNet_create $block "[$net getName]_sinks"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach sink $sinks {
      $sink connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Late arrival of the rising edge at each leaf of a clock, a leaf being a net that drives sinks. A hardened block's
# clock pin counts with the insertion delay inside it, given per block master.
proc clock_leaf_arrivals {root inner_delays} {
  set leaves {}
  foreach net [clock_branch_nets $root] {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      set master [[$inst getMaster] getName]
      if {[dict exists $inner_delays $master]} {
        set arrival [expr {$arrival + [dict get $inner_delays $master]}]
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] > 0} {
      lappend leaves [list $net [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  return $leaves
}

# Arrival that all but the latest few leaves of a clock can be brought to: the given quantile of the leaves' arrivals
proc clock_leaf_target {root inner_delays quantile} {
  set arrivals [lsort -real [lmap leaf [clock_leaf_arrivals $root $inner_delays] {lindex $leaf 1}]]
  return [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
}

# Delay each leaf of a clock that arrives more than the tolerance before the target by a chain of delay cells ahead
# of its driver. Each stage is a list of a cell and its delay; the chain takes the longest stages first.
set ::clock_delay_cells 0
proc balance_clock_leaves {root inner_delays stages target tolerance} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_arrivals $root $inner_delays]
  set nets [dict create]
  foreach net [clock_branch_nets $root] {
    dict set nets [$net getName] 1
  }
  set added 0
  set delayed 0
  foreach leaf $leaves {
    lassign $leaf net arrival
    set deficit [expr {$target - $arrival}]
    if {$deficit <= $tolerance} {
      continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set input [clock_input [$driver getInst] $nets]
    if {$input eq ""} {
      error "clocks: no clock input on the driver of [$net getName]"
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
  puts [format "clocks: %d of %d leaves of %s delayed towards %.3f ns by %d cells" $delayed [llength $leaves] \
    [$root getName] $target $added]
  return $added
}

# Mean of the shortest and longest clock path inside a hardened block, from its Liberty view
proc liberty_clock_tree_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clocks: $file has no ${kind}_clock_tree_path"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Pad every cell that drives a clock net by two sites on either side. The tree's buffers switch on every
# edge, so padding keeps their current from gathering on a few rails where the tree is densest.
proc spread_clock_tree {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells [$inst getName]
        break
      }
    }
  }
  set_placement_padding -instances [get_cells [string map {[ \\[ ] \\]} $cells]] -left 2 -right 2
  return [llength $cells]
}

# Balancing delay cells that stand directly ahead of a leaf's driver, nearest first
proc leaf_delay_chain {net nets} {
  set chain {}
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set input [clock_input [$driver getInst] $nets]
  while {$input ne ""} {
    set upstream [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$upstream eq "" || ![string match clkdelay_* [[$upstream getInst] getName]]} {
      break
    }
    lappend chain [$upstream getInst]
    set input [clock_input [$upstream getInst] $nets]
  }
  return $chain
}

# Latest sink arrival of one leaf net, a hardened block with its inner delay
proc leaf_arrival {net inner_delays} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_sink $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[dict exists $inner_delays [[$inst getMaster] getName]]} {
      set arrival [expr {$arrival + [dict get $inner_delays [[$inst getMaster] getName]]}]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Bring each leaf that arrives over the tolerance after the limit back towards it by giving its balancing delay
# cells faster masters, one swap at a time, timed after each. A delay cell that legalization or routing moved
# away from its neighbours drives a long wire, so its leaf can come out half a nanosecond later than planned.
set ::faster_clock_cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
proc trim_clock_leaves {root inner_delays limit tolerance} {
  set nets [dict create]
  foreach net [clock_branch_nets $root] {
    dict set nets [$net getName] 1
  }
  set swaps 0
  set trimmed 0
  set left 0
  foreach leaf [clock_leaf_arrivals $root $inner_delays] {
    lassign $leaf net arrival
    if {$arrival <= $limit + $tolerance} {
      continue
    }
    set chain [leaf_delay_chain $net $nets]
    for {set step 0} {$step < 8 && $arrival > $limit + $tolerance} {incr step} {
      set best ""
      set best_delay 0.0
      foreach inst $chain {
        set master [[$inst getMaster] getName]
        if {![dict exists $::faster_clock_cell $master]} {
          continue
        }
        set name [$inst getName]
        set delay [expr {[get_property [sta::find_pin $name/X] arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
        if {$delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        break
      }
      $best swapMaster [[ord::get_db] findMaster [dict get $::faster_clock_cell [[$best getMaster] getName]]]
      incr swaps
      set arrival [leaf_arrival $net $inner_delays]
    }
    if {$arrival > $limit + $tolerance} {
      incr left
    } else {
      incr trimmed
    }
  }
  puts [format "clocks: %d leaves of %s trimmed towards %.3f ns by %d faster delay cells, %d still late" $trimmed \
    [$root getName] $limit $swaps $left]
  return $swaps
}
