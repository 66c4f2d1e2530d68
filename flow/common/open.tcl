# Stage session helpers

# Read the Liberty views of each corner
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

# Wire capacitance factor of a corner, 1 where none is set
proc wire_capacitance_factor {corner} {
  if {[info exists ::env(WIRE_CAP_FACTORS)] && [dict exists $::env(WIRE_CAP_FACTORS) $corner]} {
    return [dict get $::env(WIRE_CAP_FACTORS) $corner]
  }
  return 1.0
}

# Scale each corner's wire capacitance, per layer and for the estimates, keeping the resistance
proc scale_wire_capacitance {corners} {
  set per_um [sta::distance_sta_ui 1.0]
  foreach corner $corners {
    set factor [wire_capacitance_factor $corner]
    set scene [sta::find_scene $corner]
    foreach layer [[ord::get_db_tech] getLayers] {
      set capacitance [est::layer_capacitance $layer $scene]
      if {[$layer getRoutingLevel] == 0 || $capacitance == 0.0} {
        continue
      }
      set_layer_rc -layer [$layer getName] -corner $corner \
        -capacitance [expr {$factor * [sta::capacitance_sta_ui $capacitance] / $per_um}] \
        -resistance [expr {[sta::resistance_sta_ui [est::layer_resistance $layer $scene]] / $per_um}]
    }
    set_wire_rc -signal -corner $corner \
      -capacitance [expr {$factor * [sta::capacitance_sta_ui [est::wire_signal_capacitance $scene]] / $per_um}] \
      -resistance [expr {[sta::resistance_sta_ui [est::wire_signal_resistance $scene]] / $per_um}]
    set_wire_rc -clock -corner $corner \
      -capacitance [expr {$factor * [sta::capacitance_sta_ui [est::wire_clk_capacitance $scene]] / $per_um}] \
      -resistance [expr {[sta::resistance_sta_ui [est::wire_clk_resistance $scene]] / $per_um}]
    puts "stage: wire capacitance at $corner scaled by $factor"
  }
}

# Open a stage database with its libraries and wire models. The platform's wire models are nominal, so each
# corner's capacitance is scaled as sign-off scales the nominal extraction rules (maximum RC at slow).
proc open_stage {database {corners ""}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  read_corner_libraries $corners
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_wire_capacitance $corners
  puts "stage: opened $database with corners $corners"
}

# Read constraints and fail on any warning, such as an object that matches nothing
proc read_constraints {files} {
  foreach file $files {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
      error "constraints: $file does not read: $message"
    }
    set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $output]
    set warnings [regexp -all -line -inline {^.*WARNING.*$} $output]
    if {[llength $warnings] > 0} {
      error "constraints: $file gives [llength $warnings] warnings, [llength $unmatched] of them objects that match nothing"
    }
    puts "constraints: read $file without a warning"
  }
}

proc write_stage {database} {
  write_db $database
  puts "stage: wrote $database"
}

# Micron value of a database length
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Database length of a micron value, rounded to the grid step
proc database_units {value {step 1}} {
  set units [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [expr {($units / $step) * $step}]
}
