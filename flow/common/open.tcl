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

# Open a stage database with its libraries and wire models
proc open_stage {database {corners ""}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  read_corner_libraries $corners
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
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
