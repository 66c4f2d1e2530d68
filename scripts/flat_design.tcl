# Flat design across the hierarchy

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_setting $name]
  if {![file readable $path]} {
    error "$name: $path cannot be read"
  }
  return $path
}

# Read the top's constraints of a mode with the tree built, so that every clock is propagated, and the partition's own
# exceptions inside each copy. The top's SDC names only its own pins, and the partition's SDC bounds the tap SRAMs'
# A_BIST_EN nets and, in the bist mode, holds its collars active.
proc flat_constraints {mode} {
  set project [flat_setting PROJECT_DIR]
  set ::clock_tree_built 1
  set sdc $project/constraints/warthog_imc/$mode.sdc
  if {![file readable $sdc]} {
    error "$sdc cannot be read"
  }
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if {$failed} {
    error "$sdc does not read: $message"
  }
  set warnings [regexp -all -line -inline {^.*[Ww]arning.*$} $sdc_log]
  if {[llength $warnings] > 0} {
    error "$sdc gives [llength $warnings] warnings"
  }
  puts "flat: read $sdc"

  foreach lane $::lanes {
    sta::redirect_string_begin
    set failed [catch {
      current_instance $lane
      uplevel #0 [list source $project/constraints/imc_lane/memories.sdc]
      if {$mode eq "bist"} {
        set_case_analysis 1 [get_pins -of_objects $::collar_registers -filter "lib_pin_name == Q"]
      }
    } message]
    current_instance
    set lane_log [sta::redirect_string_end]
    if {$failed || [regexp -nocase {warning|error} $lane_log]} {
      error "$lane: the partition's exceptions do not apply cleanly: [expr {$failed ? $message : {}}]\n$lane_log"
    }
    if {[llength $::bist_enables] != 2 || [llength $::collar_registers] != 2} {
      error "$lane: found [llength $::bist_enables] A_BIST_EN pins and [llength $::collar_registers] collar registers, expected 2 each"
    }
  }
  puts "flat: applied the partition's A_BIST_EN bounds[expr {$mode eq {bist} ? { and collar constants} : {}}] in $::lanes"

  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
  puts "flat: clocks [lmap clock [all_clocks] {get_name $clock}] propagated"
}

set corner [flat_setting FLAT_CORNER]
set top_netlist [flat_file FLAT_TOP_NETLIST]
set lane_netlist [flat_file FLAT_LANE_NETLIST]
set lane_spef [flat_file FLAT_LANE_SPEF]
set top_spef [flat_setting FLAT_TOP_SPEF]
if {$top_spef ne "none"} {
  set top_spef [flat_file FLAT_TOP_SPEF]
  set flat_spef [flat_file FLAT_SPEF]
}

# Liberty of one corner
set sram_name RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_name}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_name}_fast_1p32V_m55C.lib]
  }
  default {
    error "FLAT_CORNER is $corner, not slow or fast"
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    error "$library cannot be read"
  }
  read_liberty $library
  puts "flat: read $library"
}

# Link the top over the partition's netlist, so that every copy is its routed cells
read_verilog $lane_netlist
puts "flat: read $lane_netlist"
read_verilog $top_netlist
puts "flat: read $top_netlist"
link_design warthog_imc
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ne "imc_lane"} {
    continue
  }
  if {![get_property $cell is_hierarchical]} {
    error "[get_full_name $cell] is a leaf cell, not the partition's netlist"
  }
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "found partitions {$lanes}, expected u_lane0 to u_lane3"
}
puts "flat: linked warthog_imc with $lanes, [llength [get_cells -hierarchical *]] instances"

# Parasitics: the top's SPEF with the partition's stitched in at every copy's pins, so that a net that crosses a
# partition's edge is one network from its driver to every load. Without the top's SPEF, only the partition's.
if {$top_spef ne "none"} {
  read_spef $flat_spef
  puts "flat: read $flat_spef, stitched from $top_spef and $lane_spef"
} else {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
    puts "flat: read $lane_spef under $lane"
  }
  puts "flat: note: the top's nets carry no parasitics, so this run is an estimate and not a sign-off result"
}

# Count the drivers left without parasitics, inside the partitions and at the top. A driver with no load, such as the
# tree builder's dummy loads or an unused input, has nothing to annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed_total] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total]} {
  error "report_parasitic_annotation gave no driver count:\n$annotation"
}
set unannotated_lane 0
set unannotated_top 0
set section unannotated
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq "" || [llength [get_fanout -from $pin -pin_levels 1]] <= 1} {
    continue
  }
  if {[lsearch -exact $lanes [lindex [split $driver /] 0]] >= 0} {
    incr unannotated_lane
  } else {
    incr unannotated_top
  }
}
puts "flat: drivers without parasitics: $unannotated_lane inside the partitions, $unannotated_top at the top; $partial_total partially annotated"
set partial_drivers [lrange [lmap line [lrange [split $annotation "\n"] [lsearch -glob [split $annotation "\n"] "Found * partially unannotated drivers."] end] {
  expr {[regexp {^ (\S+)$} $line -> driver] ? $driver : [continue]}}] 0 9]
if {[llength $partial_drivers] > 0} {
  puts "flat: partially annotated, first [llength $partial_drivers]: [join $partial_drivers {, }]"
}
if {$unannotated_lane > 0} {
  error "$unannotated_lane drivers inside the partitions have no parasitics: the SPEF does not match the netlist"
}
if {$top_spef ne "none" && $unannotated_top + $partial_total > 0} {
  error "[expr {$unannotated_top + $partial_total}] drivers are not fully annotated with the top's SPEF"
}
