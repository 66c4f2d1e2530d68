# Port group timing

# Worst setup slack of each port group at one corner: inputs by the paths from their ports, outputs by the paths
# to theirs. A group with no timed path fails, since its figure would otherwise read as met.
proc port_group_summary {corner} {
  set lines {}
  foreach {group direction pattern} {adc_ from adc_* dec_ to dec_* tune_ from tune_* ahb_in from ahb_* ahb_out to ahb_*} {
    set ports [get_ports -filter [expr {$direction eq "from" ? "direction == input" : "direction == output"}] $pattern]
    set path [lindex [find_timing_paths -path_delay max -corner $corner -$direction $ports -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
      error "ports: no timed setup path $direction the $group ports at $corner"
    }
    lappend lines [format "ports: %-7s setup %7.3f ns at %s, %s to %s" $group [get_property $path slack] $corner \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}
