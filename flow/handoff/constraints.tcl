# Hand-off constraints and port budgets of one mode

source $::env(COMMON_FLOW_DIR)/open.tcl

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set corners {slow fast}
file mkdir $out

# Read the mode on the final database with the extraction of both corners, so that the
# reference register that the port budgets name is the one nearest the mean arrival at both
open_stage $::env(HANDOFF_DB) $corners
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_STEM)_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/$design/$mode.sdc

# Write the constraints with every name and number resolved
set sdc $out/${design}_$mode.sdc
write_sdc -digits 4 $sdc
puts "handoff: wrote $sdc"

# Join the continued lines of the written file
set file [open $sdc]
set commands [split [string map [list "\\\n" " "] [read $file]] \n]
close $file

# Collect the port delays, case values, path delays and clocks that it sets
set delays {}
set held {}
set bounds {}
set clock_ports {}
set references {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]$} \
         $command -> direction value clock options port]} {
    if {[regexp {\-rise|\-fall|\-clock_fall} $options]} {
      error "handoff: $sdc: a port delay by edge, which this script does not read: $command"
    }
    foreach side {min max} {
      if {[string match "*-$side *" $options] || ![regexp {\-min |\-max } $options]} {
        dict set delays $port $side $value
      }
    }
    dict set delays $port clock $clock
    if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> pin]} {
      dict set references $clock $pin
    }
  } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $command -> value port]} {
    dict set held $port $value
  } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\]\s+(\S+)$} $command -> port value]} {
    dict set bounds $port $value
  } elseif {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $command -> clock port]} {
    dict set clock_ports $port $clock
  } elseif {[regexp {^set_(input|output)_delay} $command]} {
    error "handoff: $sdc: a port delay that this script does not read: $command"
  }
}

# Measure clock arrivals without the OCV derating, so that early and late agree
unset_timing_derate

# Clock arrival at the register of each path end, per register
proc register_arrivals {path_ends} {
  set arrivals {}
  foreach path_end $path_ends {
    if {[$path_end is_output_delay] || [$path_end is_path_delay] || [$path_end is_unconstrained]} {
      continue
    }
    set register [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    dict set arrivals $register [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  return $arrivals
}

proc arrival_range {arrivals} {
  if {[dict size $arrivals] == 0} {
    return "-"
  }
  set values [dict values $arrivals]
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Group the ports by bus, and the buses of one name and a lane number together
set groups {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  set name [get_full_name $port]
  set group [regsub {\d+$} [regsub {\[\d+\]$} $name ""] "*"]
  dict lappend groups $group $port
}

# Find the registers at the ends of each group's paths and their clock arrival at each corner
set rows {}
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set first [get_full_name [lindex $ports 0]]
  set direction [get_property [lindex $ports 0] direction]
  if {[dict exists $clock_ports $first]} {
    lappend rows [list $group $direction [llength $ports] "clock [dict get $clock_ports $first]" "" "" "" "" ""]
    continue
  }
  if {[dict exists $held $first]} {
    lappend rows [list $group $direction [llength $ports] "held at [dict get $held $first]" "" "" "" "" ""]
    continue
  }
  if {![dict exists $delays $first]} {
    set note "no delay"
    if {[dict exists $bounds $first]} {
      set note [format "max delay %.3f ns" [dict get $bounds $first]]
    }
    lappend rows [list $group $direction [llength $ports] $note "" "" "" "" ""]
    continue
  }
  set clock [dict get $delays $first clock]
  set maximum [format %.3f [dict get $delays $first max]]
  set minimum [format %.3f [dict get $delays $first min]]
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $delays $name] || [dict get $delays $name] ne [dict get $delays $first]} {
      error "handoff: $group holds ports of different delays ($first and $name)"
    }
  }
  set ranges {}
  set registers {}
  foreach corner $corners {
    if {$direction eq "input"} {
      set arrivals [register_arrivals [find_timing_paths -from $ports -path_delay max -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1]]
    } else {
      set starts {}
      foreach path_end [find_timing_paths -to $ports -path_delay max -corner $corner \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} {
          continue
        }
        lappend starts [get_cells -of_objects $start]
      }
      set arrivals {}
      if {[llength $starts] > 0} {
        set arrivals [register_arrivals [find_timing_paths -to [lsort -unique $starts] -path_delay max -corner $corner \
          -group_path_count 1000000 -endpoint_path_count 1]]
      }
    }
    lappend ranges [arrival_range $arrivals]
    set registers [lsort -unique [concat $registers [dict keys $arrivals]]]
  }
  lappend rows [list $group $direction [llength $ports] $clock $maximum $minimum [llength $registers] {*}$ranges]
}

# Measure the arrival at each clock's reference register
set reference_lines {}
dict for {clock pin} $references {
  set register [get_cells -of_objects [get_pins $pin]]
  set line "$clock: $pin"
  foreach corner $corners {
    set arrivals [register_arrivals [find_timing_paths -to $register -path_delay max -corner $corner \
      -group_path_count 1000 -endpoint_path_count 1]]
    if {[dict size $arrivals] == 0} {
      error "handoff: no timed path ends at the reference register of $clock"
    }
    append line [format ", %.3f ns at %s" [lindex [dict values $arrivals] 0] $corner]
  }
  lappend reference_lines $line
}

# Write the table
set budgets $out/${design}_${mode}_budgets.txt
set file [open $budgets w]
puts $file "Port budgets of $design in mode $mode (written by flow/handoff/constraints.tcl from $::env(HANDOFF_DB))"
puts $file ""
puts $file "Port delays count from the clock arrival at each clock's reference register:"
foreach line $reference_lines {
  puts $file "  $line"
}
puts $file "Arrivals are propagated clock latencies from the clock port, without the OCV derating,"
puts $file "at the registers and clock gates where the group's paths end (inputs) or start (outputs)."
puts $file "A partition counts as one register, with the arrival at its clock pin."
puts $file ""
set format "%-16s %-6s %5s  %-22s %9s %9s %9s  %-16s %-16s"
puts $file [format $format "port group" "dir" "bits" "clock" "max (ns)" "min (ns)" "registers" \
  "slow arrival" "fast arrival"]
foreach row $rows {
  lassign $row group direction bits clock maximum minimum registers slow fast
  set direction [expr {$direction eq "input" ? "in" : "out"}]
  puts $file [format $format $group $direction $bits $clock $maximum $minimum $registers $slow $fast]
}
close $file
puts "handoff: wrote $budgets"
