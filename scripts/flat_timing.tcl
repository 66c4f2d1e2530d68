# Flat timing across the hierarchy

source [file dirname [info script]]/flat_design.tcl
set mode [flat_setting FLAT_MODE]
set out [flat_setting FLAT_OUT]
set fault [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]
file mkdir $out

flat_constraints $mode

# Slow down the cells of lane 2 when asked, to see the check fail
if {$fault eq "slow_lane"} {
  set_timing_derate -late -cell_delay 1.4 [get_cells u_lane2/*]
  puts "flat: fault slow_lane: cells of u_lane2 derated late by 1.4"
} elseif {$fault ne ""} {
  error "unknown fault $fault"
}

# Name the part of the hierarchy that a pin lies in
proc place_of {pin} {
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {[lsearch -exact $::lanes $first] >= 0} {
    return $first
  }
  return top
}

# Class of a path: inside one partition, inside the top, or across a boundary
proc path_class {path_end} {
  set from [place_of [get_property $path_end startpoint]]
  set to [place_of [get_property $path_end endpoint]]
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "partition"}]
  }
  return boundary
}

# Worst and total negative slack over every endpoint, with the worst of each class
set results {}
set verdict PASS
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $path_ends] == 0} {
    error "$mode $corner: no constrained $check path"
  }
  set tns 0.0
  set failing 0
  set worst_of [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set class [path_class $path_end]
    if {![dict exists $worst_of $class]} {
      dict set worst_of $class $path_end
    }
  }
  set wns [get_property [lindex $path_ends 0] slack]
  puts [format "flat_timing: %s %s %s: WNS %.3f ns, TNS %.3f ns, %d of %d endpoints failing" \
    $mode $corner $check $wns $tns $failing [llength $path_ends]]
  foreach class {partition boundary top} {
    if {![dict exists $worst_of $class]} {
      puts "  $class: no path"
      continue
    }
    set path_end [dict get $worst_of $class]
    puts [format "  %-9s %8.3f ns  %s -> %s" $class [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  dict set results $check [list $wns $tns $failing [llength $path_ends]]
  if {$wns < 0} {
    set verdict FAIL
  }

  # Write the worst paths in full
  set report $out/${mode}_${corner}_$check.rpt
  sta::redirect_file_begin $report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
  sta::redirect_file_end
  puts "flat: wrote $report"
}

# Record the session for the summary
set summary [open $out/${mode}_${corner}.tsv w]
foreach check {setup hold} {
  lassign [dict get $results $check] wns tns failing endpoints
  puts $summary [join [list $mode $corner $check [format %.3f $wns] [format %.3f $tns] $failing $endpoints \
    [expr {$top_spef eq "none" ? "no_top_spef" : "top_spef"}]] \t]
}
close $summary

puts "flat_timing: $mode $corner: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
