# Sample clock skew across the hierarchy

source [file dirname [info script]]/flat_design.tcl
set out [flat_setting FLAT_OUT]
set fault [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]
set skew_limit 0.6
file mkdir $out
flat_constraints func

# Slow down the cells of lane 3, its clock tree with them, when asked, to see the check fail
if {$fault eq "late_lane"} {
  set_timing_derate -early -cell_delay 1.4 [get_cells u_lane3/*]
  set_timing_derate -late -cell_delay 1.4 [get_cells u_lane3/*]
  puts "flat: fault late_lane: cells of u_lane3 derated by 1.4, early and late"
} elseif {$fault ne ""} {
  error "unknown fault $fault"
}

# Sinks of clk_sample: the top's registers, every SRAM clock pin and each partition's registers. Clock gates and
# lockup latches are not sinks of the tree.
set sinks [all_registers -edge_triggered -clock_pins -clock clk_sample]
foreach pin [get_pins -hierarchical -quiet */A_BIST_CLK] {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

# Part of the hierarchy that a pin lies in, with the SRAMs apart
proc place_of {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[lsearch -exact $::lanes $first] >= 0} {
    return $first
  }
  return top
}

proc group_of {pin} {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_name} {
    return sram
  }
  return [place_of $pin]
}

# Arrival of the rising edge at each sink, without the OCV derate: the mean of its early and late values
set arrival [dict create]
set members [dict create]
set missing 0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    incr missing
    continue
  }
  dict set arrival $pin [expr {($early + $late) / 2}]
  dict lappend members [group_of $pin] $pin
}
if {$missing > 0} {
  error "$missing clk_sample sinks have no clock arrival"
}
foreach group [concat top sram $lanes] {
  if {![dict exists $members $group]} {
    error "no clk_sample sink in $group"
  }
}

# Spread of each group and of all sinks together
proc spread {pins} {
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $::arrival $pin]}]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

puts [format "sample_skew: %s: %-8s %6s %8s %8s %8s" $corner group sinks earliest latest spread]
foreach group [concat top sram $lanes] {
  lassign [spread [dict get $members $group]] first last
  puts [format "sample_skew: %s: %-8s %6d %8.3f %8.3f %8.3f" $corner $group [llength [dict get $members $group]] \
    [lindex $first 1] [lindex $last 1] [expr {[lindex $last 1] - [lindex $first 1]}]]
}
lassign [spread [dict keys $arrival]] first last
set total [expr {[lindex $last 1] - [lindex $first 1]}]
puts [format "sample_skew: %s: all %d sinks from %.3f ns at %s to %.3f ns at %s, skew %.3f ns" $corner [dict size $arrival] \
  [lindex $first 1] [get_full_name [lindex $first 0]] [lindex $last 1] [get_full_name [lindex $last 0]] $total]

# Launch and capture pairs that a timed path joins, in the sample domain. A path starts at a register's output, so
# its launch is the clock pin of the same instance (A_CLK for an SRAM).
set clock_pin_of [dict create]
foreach pin [dict keys $arrival] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clock_pin_of $instance] || [get_property $pin lib_pin_name] eq "A_CLK"} {
    dict set clock_pin_of $instance $pin
  }
}
set worst {}
set worst_boundary {}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
      -from [get_clocks clk_sample] -to [get_clocks clk_sample]] {
    set start [get_property $path_end startpoint]
    set capture_path [$path_end target_clk_path]
    if {$capture_path eq "NULL" || [get_property $start is_port]} {
      continue
    }
    set launch_instance [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $clock_pin_of $launch_instance]} {
      continue
    }
    set launch [dict get $clock_pin_of $launch_instance]
    set capture [$capture_path pin]
    if {![dict exists $arrival $capture]} {
      continue
    }
    set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
    set pair [list $skew $launch $capture]
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
      set worst $pair
    }
    if {[place_of $launch] ne [place_of $capture] && ($worst_boundary eq "" || abs($skew) > abs([lindex $worst_boundary 0]))} {
      set worst_boundary $pair
    }
  }
}
if {$worst eq ""} {
  error "no timed path joins two clk_sample sinks"
}
foreach {label pair} [list "worst pair" $worst "worst pair across a boundary" $worst_boundary] {
  if {$pair eq ""} {
    puts "sample_skew: $corner: $label: none"
    continue
  }
  lassign $pair skew launch capture
  puts [format "sample_skew: %s: %s: %.3f ns from %s to %s" $corner $label $skew [get_full_name $launch] [get_full_name $capture]]
}

# Record the session for the summary
set summary [open $out/func_${corner}.tsv w]
puts $summary [join [list func $corner [format %.3f $total] [format %.3f [lindex $worst 0]] \
  [expr {$top_spef eq "none" ? "no_top_spef" : "top_spef"}]] \t]
close $summary

set verdict [expr {$total <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "sample_skew: %s: skew %.3f ns against %.1f ns" $corner $total $skew_limit]
puts "sample_skew: func $corner: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
