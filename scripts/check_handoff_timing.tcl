# Hand-off read-back in sta

set folder $::env(CHECK_FOLDER)
set out $::env(CHECK_OUT)
set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session "$design $corner $mode"
set failures 0

# Run a step with its messages captured, and return its warnings and errors
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  set problems [regexp -all -line -inline {^.*(?:[Ww]arning|[Ee]rror).*$} $output]
  if {$failed} {
    lappend problems "error: $message"
  }
  return $problems
}

# Print one file's verdict
proc verdict {label problems detail} {
  if {[llength $problems] == 0} {
    puts "check_handoff: $label: PASS, $detail"
    return 1
  }
  puts "check_handoff: $label: FAIL, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
  foreach line [lrange $problems 0 9] {
    puts "  $line"
  }
  incr ::failures
  return 0
}

proc finish {} {
  puts "check_handoff: $::session: [expr {$::failures == 0 ? "PASS" : "FAIL"}]"
  exit [expr {$::failures == 0 ? 0 : 1}]
}

# Read the kit's cells
foreach library $::env(CHECK_KIT_LIBS) {
  set problems [capture {read_liberty $library}]
  if {[llength $problems] > 0} {
    verdict "kit library [file tail $library]" $problems ""
  }
}
puts "check_handoff: $session: read [llength $::env(CHECK_KIT_LIBS)] kit libraries"

# Read the partitions' timing models, which the netlist names as cells
foreach partition $::env(CHECK_PARTITIONS) {
  set name $partition/${partition}_$corner.lib
  set problems [capture {read_liberty $folder/$name}]
  verdict $name $problems "read as the model of the partition cells in $design"
}

# Link the netlist
set name $design/$design.v
set problems [capture {
  read_verilog $folder/$name
  link_design $design
}]
set ports {}
set instances 0
if {[llength $problems] == 0} {
  foreach port [get_ports *] {
    lappend ports [get_full_name $port]
  }
  set instances [llength [get_cells *]]
  if {$instances == 0} {
    lappend problems "no instance linked"
  }
}
if {![verdict $name $problems "linked $instances instances, [llength $ports] ports"]} {
  puts "check_handoff: $session: the netlist did not link, so the other files are not read"
  finish
}

# Read the level's own timing model and hold its pins against the netlist's ports
set name $design/${design}_$corner.lib
set problems [capture {read_liberty $folder/$name}]
set cell [get_lib_cells -quiet ${design}_$corner/$design]
set pins {}
if {$cell eq ""} {
  lappend problems "no cell $design in library ${design}_$corner"
} else {
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output inout}} {
      lappend names [get_full_name $pin]
    }
  }

  # Keep the bits of each bus, not the bus itself
  set buses {}
  foreach pin $names {
    if {[regexp {^(.*)\[\d+\]$} $pin -> bus]} {
      dict set buses $bus 1
    }
  }
  foreach pin $names {
    if {![dict exists $buses $pin]} {
      lappend pins $pin
    }
  }
  # The model writes the abstract's supply pins as inputs without arcs, which the netlist does not have.
  set supply_pins {}
  if {![catch {open $out/${design}_supply_pins.txt} file]} {
    set supply_pins [read $file]
    close $file
  }
  set supplies {}
  foreach pin $pins {
    if {$pin in $supply_pins} {
      lappend supplies $pin
    } elseif {$pin ni $ports} {
      lappend problems "pin $pin is no port of the netlist"
    }
  }
  foreach port $ports {
    if {$port ni $pins} {
      lappend problems "port $port has no pin in the model"
    }
  }
}
verdict $name $problems "cell $design, [expr {[llength $pins] - [llength $supplies]}] pins as the netlist's ports, supply pins [join $supplies {, }]"

# Read the parasitics, and count the drivers of loaded nets that they leave out
set name $design/${design}_$corner.spef
set problems [capture {read_spef $folder/$name}]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set net ""
  if {[string first / $driver] < 0} {
    set net [get_nets -quiet $driver]
  } elseif {[set pin [get_pins -quiet $driver]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  }
  # get_nets answers NULL for a pin that has no net
  if {$net eq "" || $net eq "NULL"} {
    incr unloaded
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  } else {
    lappend problems "net [get_full_name $net] of driver $driver has no parasitics"
  }
}
verdict $name $problems "every loaded net annotated, $unloaded drivers of unloaded nets left out"

# Read the mode's constraints
set name $design/${design}_$mode.sdc
set problems [capture {read_sdc $folder/$name}]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  lappend problems "no clock defined"
}
verdict $name $problems "clocks [join [lsort $clocks] {, }]"

# Hold the port budgets' table against the netlist's ports
set name $design/${design}_${mode}_budgets.txt
set problems {}
set bits 0
if {[catch {open $folder/$name} file]} {
  lappend problems "error: $file"
} else {
  set table 0
  foreach line [split [read $file] \n] {
    if {[string match "port group *" $line]} {
      set table 1
    } elseif {$table && [regexp {^(\S+)\s+(in|out)\s+(\d+)\s} $line -> group direction count]} {
      incr bits $count
    } elseif {$table && [string trim $line] ne ""} {
      lappend problems "unread line: $line"
    }
  }
  close $file
  if {$bits != [llength $ports]} {
    lappend problems "the table holds $bits port bits, the netlist [llength $ports]"
  }
}
verdict $name $problems "$bits port bits, every port of the netlist"

# Report the worst paths of each side
set report $out/${design}_${corner}_$mode.rpt
set problems [capture {
  sta::redirect_file_begin $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  sta::redirect_file_end
}]
set slacks {}
foreach side {max min} {
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    lappend problems "no constrained $side path"
  } else {
    lappend slacks [format %.3f [get_property $path_end slack]]
  }
}
verdict "$session report_checks" $problems "worst setup slack [lindex $slacks 0] ns, hold [lindex $slacks 1] ns, $report"
finish
