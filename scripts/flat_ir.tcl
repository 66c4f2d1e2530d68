# Flat static IR drop from the supply taps

proc ir_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc ir_file {name} {
  set path [ir_setting $name]
  if {![file readable $path]} {
    error "$name: $path cannot be read"
  }
  return $path
}

set stage [ir_setting IR_STAGE]
set out [ir_setting IR_OUT]
set scale [ir_setting IR_SCALE]
set fault [expr {[info exists ::env(IR_FAULT)] ? $::env(IR_FAULT) : ""}]
if {$fault ni {"" one_tap}} {
  error "unknown fault $fault"
}
set supply 1.2
set limit_mv 24.0
set nets {VDD VSS}
file mkdir $out

# Power of each instance from a table of signoff's power check: name, cell and total watts last
proc read_power_table {path} {
  set table [dict create]
  set stream [open $path]
  gets $stream header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    error "$path: unexpected header $header"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      error "$path: unreadable line: $line"
    }
    dict set table [lindex $fields 0] [list [lindex $fields 1] $watts]
  }
  close $stream
  if {[dict size $table] == 0} {
    error "$path holds no instance"
  }
  return $table
}

# Feed a net only at the given boxes: its pins become plain wires of the grid, and the boxes its only pins
proc feed_at {block net_name layer boxes} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net ${net_name}_feed]
  }
  set tech_layer [[$block getTech] findLayer $layer]
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}

# Solve a net and read back the voltage of every instance pin: {instance terminal x y volts}
proc solve {net_name path} {
  analyze_power_grid -net $net_name -voltage_file $path -enable_em -em_outfile [file rootname $path]_current.csv
  set pins {}
  set stream [open $path]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$path: unreadable line: $line"
    }
    lassign $fields instance terminal layer x y volts
    lappend pins [list $instance $terminal $x $y $volts]
  }
  close $stream
  if {[llength $pins] == 0} {
    error "$path holds no pin"
  }
  return $pins
}

proc drop_mv {net_name volts} {
  return [expr {1000.0 * ($net_name eq "VSS" ? $volts : $::supply - $volts)}]
}

proc set_supply_voltages {} {
  set_pdnsim_net_voltage -net VDD -voltage $::supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
}

# Give every layer the kit's resistance, whatever the flow's set_layer_rc left in the database
proc use_kit_resistance {} {
  set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set stream [open $lef]
  set tech [[ord::get_db] getTech]
  set found {}
  set layer_name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer_name]} {
      continue
    }
    if {[regexp {^END } $line]} {
      set layer_name ""
    }
    if {$layer_name ne "" && [regexp {^\s*RESISTANCE (?:RPERSQ )?([0-9.]+) ;} $line -> ohms]} {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL"} {
        $layer setResistance $ohms
        lappend found "$layer_name $ohms"
      }
    }
  }
  close $stream
  foreach name {Metal1 Via1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {[lsearch -glob $found "$name *"] < 0} {
      error "$lef gives no resistance for $name"
    }
  }
  puts "flat_ir: kit resistances (ohm a square or a cut): [join $found {, }]"
}

proc master_area {master} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

if {$stage eq "top"} {
  set top_database [ir_file IR_TOP_DB]
  set lane_table [read_power_table [ir_file IR_LANE_POWER]]
  set top_power [ir_setting IR_TOP_POWER]
  set config [ir_file IR_CONFIG]

  read_db $top_database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  puts "flat_ir: read $top_database"
  use_kit_resistance

  # Partition power from its own run, the same for every copy
  set lane_watts 0.0
  set lane_sram_watts {}
  set lane_cell_watts 0.0
  set lane_cell_area 0.0
  dict for {name entry} $lane_table {
    lassign $entry cell watts
    set lane_watts [expr {$lane_watts + $watts}]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "the partition's power table names the cell $cell, which the top's database lacks"
    }
    if {[$master isBlock]} {
      lappend lane_sram_watts $watts
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set lane_cell_watts [expr {$lane_cell_watts + $watts}]
      set lane_cell_area [expr {$lane_cell_area + [master_area $master]}]
    }
  }
  puts [format "flat_ir: partition power %.2f mW from its workload run, %.2f mW of it in %d SRAMs" \
    [expr {1e3 * $lane_watts}] [expr {1e3 * [tcl::mathop::+ {*}$lane_sram_watts]}] [llength $lane_sram_watts]]

  # Compare the table with the run's own figure, where the run's report lies beside it
  set report [file dirname [file dirname $::env(IR_LANE_POWER)]]/report.json
  if {[file readable $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> reported_mw]} {
      error "$report gives no power_mw"
    }
    if {abs(1e3 * $lane_watts - $reported_mw) > 0.01 * $reported_mw} {
      error [format "the partition's table adds up to %.2f mW, its report says %.2f mW" [expr {1e3 * $lane_watts}] $reported_mw]
    }
    puts [format "flat_ir: %s gives %.2f mW" $report $reported_mw]
  } else {
    puts "flat_ir: note: no report.json beside the partition's power table to compare with"
  }

  # The top's own power: signoff's figures once its power check has run. Until then each cell takes the partition's
  # power per unit of cell area and each SRAM the partition's SRAM power, which is an assumption and is reported as one.
  if {$top_power eq "assumed"} {
    set density [expr {$lane_cell_watts / $lane_cell_area}]
    set sram_watts [expr {[tcl::mathop::+ {*}$lane_sram_watts] / [llength $lane_sram_watts]}]
    puts [format "flat_ir: note: the top's power is assumed: %.3f uW/um2 of cell area and %.2f mW a SRAM, as in the partition" \
      [expr {1e12 * $density / 1e6}] [expr {1e3 * $sram_watts}]]
    set power_source assumed
  } else {
    set top_table [read_power_table [ir_file IR_TOP_POWER]]
    puts "flat_ir: the top's power from $top_power"
    set power_source measured
  }

  set total 0.0
  set unplaced 0
  set missing 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] eq "imc_lane"} {
      set watts $lane_watts
    } elseif {$power_source eq "assumed"} {
      set watts [expr {[$master isBlock] ? $sram_watts : $density * [master_area $master]}]
    } elseif {[dict exists $top_table $name]} {
      set watts [lindex [dict get $top_table $name] 1]
    } else {
      incr missing
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set watts [expr {$scale * $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  if {$missing > 0} {
    error "$missing instances of the top have no entry in $top_power"
  }
  if {$unplaced > 0} {
    error "$unplaced instances of the top are not placed, so their current has no place on the grid"
  }
  puts [format "flat_ir: %.2f mW on the top's grid at %.2f times the power" [expr {1e3 * $total}] $scale]

  # Supply taps from the top's sign-off configuration, each a pad's landing of one strap width on TopMetal2
  set text [read [set stream [open $config]]]
  close $stream
  set taps [dict create]
  foreach net_name $nets {
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\\s*$" $text -> list]} {
      error "$config has no sources.$net_name"
    }
    set points [regexp -all -inline {\[\s*"TopMetal2",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $list]
    if {[llength $points] != 15} {
      error "$config: sources.$net_name does not hold five TopMetal2 taps"
    }
    foreach {match x y} $points {
      dict lappend taps $net_name [list $x $y]
    }
  }
  if {$fault eq "one_tap"} {
    dict for {net_name points} $taps {
      dict set taps $net_name [list [lindex $points 2]]
    }
    puts "flat_ir: fault one_tap: each rail fed at its middle tap alone"
  }

  # Solve each rail and find the least voltage that the top delivers to its own cells, its SRAMs and each partition
  set_supply_voltages
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "imc_lane"} {
      dict set srams [string map {\\ {}} [$inst getName]] 1
    }
  }
  set half [expr {5 * $units}]
  set results [dict create]
  foreach net_name $nets {
    set boxes {}
    foreach point [dict get $taps $net_name] {
      lassign $point x y
      set cx [expr {round($x * $units)}]
      set cy [expr {round($y * $units)}]
      set on_strap 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2" &&
              [$wire xMin] <= $cx && [$wire xMax] >= $cx && [$wire yMin] <= $cy && [$wire yMax] >= $cy} {
            set on_strap 1
          }
        }
      }
      if {!$on_strap} {
        error "the $net_name tap at $x $y um lies on no TopMetal2 strap of $net_name"
      }
      lappend boxes [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    }
    feed_at $block $net_name TopMetal2 $boxes
    puts "flat_ir: $net_name fed at [llength $boxes] taps on TopMetal2"
    set pins [solve $net_name $out/top_$net_name.csv]
    set worst [dict create]
    foreach pin $pins {
      lassign $pin instance terminal x y volts
      set drop [drop_mv $net_name $volts]
      set group cells
      if {[regexp {^u_lane[0-3]$} $instance]} {
        set group $instance
      } elseif {[dict exists $srams $instance]} {
        set group srams
      }
      if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $drop $instance $x $y]
      }
    }
    foreach group {cells srams u_lane0 u_lane1 u_lane2 u_lane3} {
      if {![dict exists $worst $group]} {
        error "$net_name: no voltage for $group in the top's solution"
      }
      lassign [dict get $worst $group] drop instance x y
      puts [format "flat_ir: %s top grid: %-8s worst %.2f mV at %s (%s, %s)" $net_name $group $drop $instance $x $y]
    }
    dict set results $net_name $worst
  }

  # Where the top's TopMetal2 lands on each partition's TopMetal1 pins, in the partition's own coordinates
  set landings [dict create]
  set lane_inst [$block findInst u_lane0]
  set lane_box [$lane_inst getBBox]
  if {[$lane_inst getOrient] ne "R0"} {
    error "u_lane0 is placed [$lane_inst getOrient], not R0"
  }
  foreach net_name $nets {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || ([$wire getTechVia] eq "NULL" && [$wire getBlockVia] eq "NULL")} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$wire xMin] < [$lane_box xMin] || [$wire xMax] > [$lane_box xMax] ||
            [$wire yMin] < [$lane_box yMin] || [$wire yMax] > [$lane_box yMax]} {
          continue
        }
        dict lappend landings $net_name [list [expr {[$wire xMin] - [$lane_box xMin]}] [expr {[$wire yMin] - [$lane_box yMin]}] \
          [expr {[$wire xMax] - [$lane_box xMin]}] [expr {[$wire yMax] - [$lane_box yMin]}]]
      }
    }
    if {![dict exists $landings $net_name]} {
      error "the top's TopMetal2 lands nowhere on u_lane0's $net_name pins"
    }
    puts "flat_ir: $net_name lands on u_lane0 through [llength [dict get $landings $net_name]] TopVia2 arrays"
  }

  # Hand the figures to the partition's stage
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "imc_lane"} {
      set box [$inst getBBox]
      lappend lanes [list [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set stream [open $out/top.dict w]
  puts $stream [dict create results $results landings $landings lanes $lanes units $units \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] power_source $power_source total_watts $total \
    lane_watts $lane_watts taps $taps]
  close $stream
  puts "flat_ir: top stage done"
  exit 0
}

if {$stage ne "lane"} {
  error "IR_STAGE is $stage, not top or lane"
}

set lane_database [ir_file IR_LANE_DB]
set lane_table [read_power_table [ir_file IR_LANE_POWER]]
set maps [ir_setting IR_MAPS]
set stream [open $out/top.dict]
set top [read $stream]
close $stream
file mkdir $maps

read_db $lane_database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "flat_ir: read $lane_database"
if {$units != [dict get $top units]} {
  error "the partition's database has $units units a micron, the top's [dict get $top units]"
}
use_kit_resistance
set_supply_voltages

# The partition's own power from its workload run
set total 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $lane_table $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr missing
    }
    continue
  }
  set watts [expr {$scale * [lindex [dict get $lane_table $name] 1]}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
if {$missing > 0} {
  error "$missing instances of the partition have no entry in $::env(IR_LANE_POWER)"
}
puts [format "flat_ir: %.2f mW on the partition's grid at %.2f times the power" [expr {1e3 * $total}] $scale]

# Feed each TopMetal1 pin at its northernmost landing of the top's TopMetal2. The top's solution treats a partition's
# pins as one ideal node, so the partition's own TopMetal1 that carries the current south from there is counted here.
set lane_results [dict create]
set lane_pins [dict create]
foreach net_name $nets {
  set straps [dict create]
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          dict set straps [list [$box xMin] [$box xMax]] 1
        }
      }
    }
  }
  set boxes {}
  dict for {strap unused} $straps {
    lassign $strap x0 x1
    set north ""
    foreach landing [dict get $top landings $net_name] {
      lassign $landing lx0 ly0 lx1 ly1
      if {$lx0 >= $x0 && $lx1 <= $x1 && ($north eq "" || $ly1 > [lindex $north 3])} {
        set north $landing
      }
    }
    if {$north eq ""} {
      error "the top lands on no $net_name strap of the partition between [expr {$x0 / $units}] and [expr {$x1 / $units}] um"
    }
    lappend boxes $north
  }
  feed_at $block $net_name TopMetal1 $boxes
  puts [format "flat_ir: %s fed at the north ends of %d TopMetal1 pins, y %.2f um" $net_name [llength $boxes] \
    [expr {[lindex $boxes 0 1] / double($units)}]]
  set pins [solve $net_name $out/lane_$net_name.csv]
  set worst {}
  foreach pin $pins {
    lassign $pin instance terminal x y volts
    set drop [drop_mv $net_name $volts]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  dict set lane_results $net_name $worst
  dict set lane_pins $net_name $pins
  puts [format "flat_ir: %s partition grid: worst %.2f mV at %s (%s, %s)" $net_name {*}$worst]
}

# Flat drop: the top's own worst, or the partition's own worst added at the partition where the top delivers the least
# voltage. Both worst cases are taken together although they need not fall at one place, so the sum bounds the drop.
set verdict PASS
foreach net_name $nets {
  set top_worst [dict get $top results $net_name]
  set lane_worst [lindex [dict get $lane_results $net_name] 0]
  set worst_lane ""
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set drop [lindex [dict get $top_worst $lane] 0]
    if {$worst_lane eq "" || $drop > [lindex $worst_lane 1]} {
      set worst_lane [list $lane $drop]
    }
  }
  lassign $worst_lane lane lane_top
  set through_lane [expr {$lane_top + $lane_worst}]
  set cells [lindex [dict get $top_worst cells] 0]
  set srams [lindex [dict get $top_worst srams] 0]
  set flat [tcl::mathfunc::max $through_lane $cells $srams]
  puts [format "flat_ir: %s: top's own cells %.2f mV, average SRAMs %.2f mV, %s %.2f mV from the top + %.2f mV inside = %.2f mV" \
    $net_name $cells $srams $lane $lane_top $lane_worst $through_lane]
  puts [format "flat_ir: %s: flat drop %.2f mV (%.2f%% of %.1f V) against %.1f mV" \
    $net_name $flat [expr {100 * $flat / 1000.0 / $supply}] $supply $limit_mv]
  if {$flat > $limit_mv} {
    set verdict FAIL
  }
  dict set top flat $net_name $flat
}

# IR maps: each pixel the worst drop of the pins in it, blue at 0 to red at the limit, magenta above it
set font {
  0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111} 3 {111 001 111 001 111}
  4 {101 101 111 001 001} 5 {111 100 111 001 111} 6 {111 100 111 101 111} 7 {111 001 001 001 001}
  8 {111 101 111 101 111} 9 {111 101 111 001 111} m {000 110 111 101 101} V {101 101 101 101 010}
  D {110 101 101 101 110} S {011 100 010 001 110} " " {000 000 000 000 000}
}
set over 256
set blank 257
set outline 258
set ink 259

proc colour {index} {
  if {$index == $::over} {
    return [binary format ccc 255 0 255]
  } elseif {$index == $::blank} {
    return [binary format ccc 255 255 255]
  } elseif {$index == $::outline} {
    return [binary format ccc 128 128 128]
  } elseif {$index == $::ink} {
    return [binary format ccc 0 0 0]
  }
  set stops {{0 0 255} {0 255 255} {0 255 0} {255 255 0} {255 0 0}}
  set position [expr {4.0 * $index / 255}]
  set low [expr {min(3, int($position))}]
  set share [expr {$position - $low}]
  set rgb {}
  foreach a [lindex $stops $low] b [lindex $stops [expr {$low + 1}]] {
    lappend rgb [expr {round($a + $share * ($b - $a))}]
  }
  return [binary format ccc {*}$rgb]
}

proc draw_text {x y text} {
  foreach char [split $text ""] {
    foreach line [dict get $::font $char] row {0 1 2 3 4} {
      foreach bit [split $line ""] column {0 1 2} {
        if {$bit} {
          for {set dy 0} {$dy < 3} {incr dy} {
            for {set dx 0} {$dx < 3} {incr dx} {
              lset ::raster [expr {($y + 3 * $row + $dy) * $::width + $x + 3 * $column + $dx}] $::ink
            }
          }
        }
      }
    }
    incr x 12
  }
}

proc write_png {path} {
  set palette {}
  for {set index 0} {$index <= $::ink} {incr index} {
    lappend palette [colour $index]
  }
  set raw ""
  for {set y 0} {$y < $::height} {incr y} {
    append raw [binary format c 0]
    foreach index [lrange $::raster [expr {$y * $::width}] [expr {($y + 1) * $::width - 1}]] {
      append raw [lindex $palette $index]
    }
  }
  set stream [open $path wb]
  puts -nonewline $stream [binary format c8 {0x89 0x50 0x4e 0x47 0x0d 0x0a 0x1a 0x0a}]
  foreach {type data} [list IHDR [binary format IIccccc $::width $::height 8 2 0 0 0] IDAT [zlib compress $raw] IEND ""] {
    puts -nonewline $stream [binary format I [string length $data]]
    puts -nonewline $stream $type$data
    puts -nonewline $stream [binary format I [zlib crc32 $type$data]]
  }
  close $stream
}

set pixel_um 4.0
lassign [dict get $top die] die_x0 die_y0 die_x1 die_y1
set map_width [expr {int(ceil(($die_x1 - $die_x0) / double($units) / $pixel_um))}]
set map_height [expr {int(ceil(($die_y1 - $die_y0) / double($units) / $pixel_um))}]
set width $map_width
set height [expr {$map_height + 60}]

# Put a drop into the pixel of a point in microns, keeping the worst
proc mark {x y drop} {
  set column [expr {int($x / $::pixel_um)}]
  set row [expr {$::map_height - 1 - int($y / $::pixel_um)}]
  if {$column < 0 || $column >= $::map_width || $row < 0 || $row >= $::map_height} {
    return
  }
  set at [expr {$row * $::width + $column}]
  if {$drop > [lindex $::worst_drop $at]} {
    lset ::worst_drop $at $drop
  }
}

foreach net_name $nets {
  set worst_drop [lrepeat [expr {$width * $height}] -1.0]

  # the top's own cells and SRAMs
  set stream [open $out/top_$net_name.csv]
  gets $stream header
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![regexp {^u_lane[0-3]$} $instance]} {
      mark $x $y [drop_mv $net_name $volts]
    }
  }
  close $stream

  # each partition's pins, placed as the partition stands, on top of the drop that the top delivers to it
  foreach lane [dict get $top lanes] {
    lassign $lane name orientation x0 y0 x1 y1
    set lane_top [lindex [dict get $top results $net_name $name] 0]
    set west [expr {$x0 / double($units)}]
    set east [expr {$x1 / double($units)}]
    set south [expr {$y0 / double($units)}]
    foreach pin [dict get $lane_pins $net_name] {
      lassign $pin instance terminal x y volts
      set top_x [expr {$orientation eq "MY" ? $east - $x : $west + $x}]
      mark $top_x [expr {$south + $y}] [expr {$lane_top + [drop_mv $net_name $volts]}]
    }
  }

  # Fill the pixels that fall between two rows of cells from the rows beside them
  set filled $worst_drop
  for {set at $width} {$at < ($map_height - 1) * $width} {incr at} {
    if {[lindex $worst_drop $at] < 0} {
      lset filled $at [expr {max([lindex $worst_drop [expr {$at - $width}]], [lindex $worst_drop [expr {$at + $width}]])}]
    }
  }
  set worst_drop $filled

  set raster [lmap drop $worst_drop {
    expr {$drop < 0 ? $blank : ($drop > $limit_mv ? $over : int(round(255 * $drop / $limit_mv)))}
  }]

  # partition outlines and the taps
  foreach lane [dict get $top lanes] {
    lassign $lane name orientation x0 y0 x1 y1
    set c0 [expr {int($x0 / double($units) / $pixel_um)}]
    set c1 [expr {min($map_width - 1, int($x1 / double($units) / $pixel_um))}]
    set r0 [expr {max(0, $map_height - 1 - int($y1 / double($units) / $pixel_um))}]
    set r1 [expr {$map_height - 1 - int($y0 / double($units) / $pixel_um)}]
    for {set c $c0} {$c <= $c1} {incr c} {
      lset raster [expr {$r0 * $width + $c}] $outline
      lset raster [expr {$r1 * $width + $c}] $outline
    }
    for {set r $r0} {$r <= $r1} {incr r} {
      lset raster [expr {$r * $width + $c0}] $outline
      lset raster [expr {$r * $width + $c1}] $outline
    }
  }
  foreach point [dict get $top taps $net_name] {
    lassign $point x y
    set c [expr {int($x / $pixel_um)}]
    set r [expr {$map_height - 1 - int($y / $pixel_um)}]
    for {set dr -2} {$dr <= 2} {incr dr} {
      for {set dc -2} {$dc <= 2} {incr dc} {
        if {$r + $dr >= 0 && $r + $dr < $map_height} {
          lset raster [expr {($r + $dr) * $width + $c + $dc}] $ink
        }
      }
    }
  }

  # colour scale from 0 to the limit, with the rail's name
  set bar_top [expr {$map_height + 8}]
  for {set index 0} {$index < 256} {incr index} {
    for {set r 0} {$r < 14} {incr r} {
      lset raster [expr {($bar_top + $r) * $width + 20 + 2 * $index}] $index
      lset raster [expr {($bar_top + $r) * $width + 21 + 2 * $index}] $index
    }
  }
  foreach value {0 6 12 18 24} {
    draw_text [expr {20 + round(511 * $value / $limit_mv) - 6 * [string length $value] + 3}] [expr {$bar_top + 20}] $value
  }
  draw_text 560 [expr {$bar_top + 20}] "mV"
  draw_text 620 [expr {$bar_top + 4}] $net_name

  set picture $maps/flat_ir_$net_name.png
  write_png $picture
  puts "flat_ir: wrote $picture, $pixel_um um a pixel, $width x $height"
}

puts "flat_ir: power [dict get $top power_source] for the top's own cells, the partition's from its workload run, at $scale times"
puts "flat_ir: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
