# Timing summary of a clock

# Cells on a path after its launch, buffers included
proc path_depth {path_end} {
  set cells 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  if {[string first / [get_full_name [get_property $path_end startpoint]]] >= 0} {
    incr cells -1
  }
  return $cells
}

# Worst setup slack, total negative slack and the worst paths into one clock at one corner,
# with the reset's recovery checks apart
proc clock_summary {clock corner count} {
  set lines {}
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set setup {}
  set recovery {}
  foreach path_end $paths {
    if {[$path_end check_role] eq "recovery"} {
      lappend recovery $path_end
    } else {
      lappend setup $path_end
    }
  }
  if {[llength $setup] == 0} {
    lappend lines "timing: $clock at $corner: no constrained setup path"
    return $lines
  }
  set tns 0.0
  set failing 0
  foreach path_end $setup {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  lappend lines [format "timing: %s at %s: worst setup slack %.3f ns, total negative slack %.3f ns, %d of %d endpoints failing" \
    $clock $corner [get_property [lindex $setup 0] slack] $tns $failing [llength $setup]]
  if {[llength $recovery] > 0} {
    lappend lines [format "timing: %s at %s: worst recovery slack %.3f ns over %d endpoints" \
      $clock $corner [get_property [lindex $recovery 0] slack] [llength $recovery]]
  }
  lappend lines [format "  %8s %8s %5s  %s" slack arrival cells "start -> end"]
  foreach path_end [lrange $setup 0 [expr {$count - 1}]] {
    lappend lines [format "  %8.3f %8.3f %5d  %s -> %s" [get_property $path_end slack] [get_property [lindex [get_property $path_end points] end] arrival] \
      [path_depth $path_end] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return $lines
}

# Worst hold slack and total negative hold slack into one clock at one corner, with the reset's removal checks apart
proc hold_summary {clock corner} {
  set paths [find_timing_paths -path_delay min -to [get_clocks $clock] -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set hold {}
  set removal {}
  foreach path_end $paths {
    if {[$path_end check_role] eq "removal"} {
      lappend removal $path_end
    } else {
      lappend hold $path_end
    }
  }
  if {[llength $hold] == 0} {
    return "timing: $clock at $corner: no constrained hold path"
  }
  set tns 0.0
  set failing 0
  foreach path_end $hold {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set line [format "timing: %s at %s: worst hold slack %.3f ns, total negative slack %.3f ns, %d of %d endpoints failing" \
    $clock $corner [get_property [lindex $hold 0] slack] $tns $failing [llength $hold]]
  if {[llength $removal] > 0} {
    append line [format ", worst removal slack %.3f ns" [get_property [lindex $removal 0] slack]]
  }
  return $line
}

# Remove the chains of rebuffer cells that setup repair strings along some paths and then fails on.
# remove_buffers with no name strips every buffer, the clock tree too, so it runs only on a list.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set chained 0
    foreach iterm [concat [$output getITerms] [$input getITerms]] {
      if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "timing: removed [llength $names] chained rebuffer cells"
  return [llength $names]
}
