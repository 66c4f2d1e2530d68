# Hand-off abstract read-back in OpenROAD

set folder $::env(CHECK_FOLDER)
set out $::env(CHECK_OUT)
set design $::env(CHECK_DESIGN)

# Run a step with its messages captured, and return its warnings and errors
proc capture {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::redirectStringEnd]
  set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR|[Ww]arning|[Ee]rror).*$} $output]
  if {$failed} {
    lappend problems "error: $message"
  }
  return $problems
}

# Read the kit's technology
set problems [capture {read_lef $::env(CHECK_TECH_LEF)}]
if {[llength $problems] > 0} {
  puts "check_handoff: kit technology LEF: FAIL"
  foreach line $problems {
    puts "  $line"
  }
  exit 1
}

# Read the abstract and find its block
set name $design/$design.lef
set problems [capture {read_lef $folder/$name}]
set master [[ord::get_db] findMaster $design]
set signals {}
set supplies {}
set detail ""
if {$master eq "NULL"} {
  lappend problems "no macro $design"
} else {
  if {[$master getType] ne "BLOCK"} {
    lappend problems "$design is of class [$master getType], not BLOCK"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set detail [format "block %.2f x %.2f um" $width $height]

  # Sort the pins into signals and supplies, each with a shape
  foreach terminal [$master getMTerms] {
    set pin [$terminal getName]
    if {[llength [$terminal getMPins]] == 0} {
      lappend problems "pin $pin has no shape"
    }
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supplies $pin
    } else {
      lappend signals $pin
    }
  }
  if {[llength $supplies] == 0} {
    lappend problems "no supply pin"
  }
}

# Hold the signal pins against the slow timing model's
set library $design/${design}_slow.lib
lappend problems {*}[capture {read_liberty $folder/$library}]
set cell [get_lib_cells -quiet ${design}_slow/$design]
if {$cell eq ""} {
  lappend problems "no cell $design in $library"
} else {
  set modelled {}
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend modelled [get_full_name $pin]
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $pin] -> bus]} {
      dict set buses $bus 1
    }
  }
  foreach pin $signals {
    if {$pin ni $modelled} {
      lappend problems "pin $pin is not in $library"
    }
  }
  foreach pin $modelled {
    if {$pin ni $signals && $pin ni $supplies && ![dict exists $buses $pin]} {
      lappend problems "pin $pin of $library is not in the abstract"
    }
  }
}

# Hand the supply pins to the timing sessions
set file [open $out/${design}_supply_pins.txt w]
puts $file $supplies
close $file

if {[llength $problems] > 0} {
  puts "check_handoff: $name: FAIL, [llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}]"
  foreach line [lrange $problems 0 9] {
    puts "  $line"
  }
  exit 1
}
puts "check_handoff: $name: PASS, $detail, [llength $signals] signal pins as in $library, supply pins [join $supplies {, }]"
