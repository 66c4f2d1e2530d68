# imc_lane landing checks

source $::env(COMMON_FLOW_DIR)/open.tcl

set ::failed_checks {}
proc report_check {name passed detail} {
  if {$passed} {
    puts "check: $name: pass $detail"
  } else {
    puts "check: $name: FAIL $detail"
    lappend ::failed_checks $name
  }
}

# Run a command and keep what it prints
proc captured {command} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $command} message]
  set output [utl::redirectStringEnd]
  return [list $failed $message $output]
}

open_stage $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Read the constraints, every object matched
set failed [catch {read_constraints $::env(SDC_FILE)} message]
report_check constraints [expr {!$failed}] $message

# Constrain every endpoint, input and clock
lassign [captured {check_setup -verbose}] failed message output
puts -nonewline $output
set findings [llength [regexp -all -line -inline {^Warning:.*$} $output]]
report_check constrained [expr {!$failed && [string trim $output] eq ""}] "$findings kinds of finding"

# Place each macro inside the core, on the manufacturing grid, in an orientation its LEF allows,
# and apart from the others
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the manufacturing grid at ([microns $x], [microns $y])"
  }
  set orient [$inst getOrient]
  if {($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]) ||
      ($orient in {MX R180 MXR90 MYR90} && ![$master getSymmetryX]) ||
      ($orient in {MY R180} && ![$master getSymmetryY])} {
    lappend problems "orientation $orient that the LEF does not allow"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
        [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  report_check "macro $name" [expr {[llength $problems] == 0}] [join $problems ", "]
}
report_check macros [expr {[llength $macros] > 0}] "[llength $macros] macros"

# Connect every supply pin to a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
report_check "supply pins" [expr {$unconnected == 0}] "$unconnected unconnected"

# Legalize a copy in this session, so that the placement and the grid can be judged after global placement
lassign [captured {detailed_placement}] failed message output
report_check legalization [expr {!$failed}] $message
lassign [captured {check_placement -verbose}] failed message output
puts -nonewline $output
report_check placement [expr {!$failed && [string trim $output] eq ""}] $message

# Reach every supply net's grid from each instance
foreach net {VDD VSS} {
  lassign [captured [list check_power_grid -net $net]] failed message output
  puts -nonewline $output
  report_check "grid $net" [expr {!$failed}] $message
}

if {[llength $::failed_checks] > 0} {
  puts "ci_checks: FAIL: [join $::failed_checks {, }]"
  exit 1
}
puts "ci_checks: all checks pass"
