# Partition utilization and top channel widths

proc layout_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name is not set or cannot be read"
  }
  return $::env($name)
}

set lane_database [layout_file LAYOUT_LANE_DB]
set top_database [layout_file LAYOUT_TOP_DB]
set fault [expr {[info exists ::env(LAYOUT_FAULT)] ? $::env(LAYOUT_FAULT) : ""}]
if {$fault ni {"" dense wide_channel}} {
  error "unknown fault $fault"
}
set utilization_limit 52.0
set channel_limit 30.0
set failed {}

proc microns_of {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Open the partition's routed database
read_db $lane_database
set lane_block [ord::get_db_block]
puts "check_layout: read $lane_database ([$lane_block getName])"

# Add cells worth two points of utilization when asked, to see the check fail
set core [$lane_block getCoreArea]
set core_area [expr {[microns_of $lane_block [$core dx]] * [microns_of $lane_block [$core dy]]}]
if {$fault eq "dense"} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set cell_area [expr {[microns_of $lane_block [$master getWidth]] * [microns_of $lane_block [$master getHeight]]}]
  set added [expr {int(ceil(0.02 * $core_area / $cell_area))}]
  for {set index 0} {$index < $added} {incr index} {
    set inst [odb::dbInst_create $lane_block $master fault_dense_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "check_layout: fault dense: $added sg13g2_buf_16 added"
}

# Utilization: standard cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set area [expr {[microns_of $lane_block [$master getWidth]] * [microns_of $lane_block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_layout: partition: %d cells of %.0f um2 and %d macros of %.0f um2 in a core of %.0f um2" \
  $cells $cell_area $macros $macro_area $core_area]
puts [format "check_layout: partition utilization %.2f%%, limit %.1f%%" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  lappend failed "utilization [format %.2f $utilization]%"
}

# Open the top's database beside it
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $top_database
set top_block [[$top_db getChip] getBlock]
puts "check_layout: read $top_database ([$top_block getName])"

# Partitions west to east
set lanes {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "imc_lane"} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $lanes] != 4} {
  error "found [llength $lanes] partitions, expected 4"
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]

# Move lane 2 east by 10 um when asked, to see the check fail
if {$fault eq "wide_channel"} {
  set moved [lindex $lanes 2]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 10 * [$top_block getDbUnitsPerMicron]}] $y
  puts "check_layout: fault wide_channel: [$moved getName] moved 10 um east"
}
set boxes [lmap lane $lanes {$lane getBBox}]
set names [lmap lane $lanes {$lane getName}]

# Centre column: the rows and what is placed between the two middle partitions, within their height
set west_side [[lindex $boxes 1] xMax]
set east_side [[lindex $boxes 2] xMin]
set bottom [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
set top [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
set column_west ""
set column_east ""
set column_boxes [lmap row [$top_block getRows] {$row getBBox}]
foreach inst [$top_block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend column_boxes [$inst getBBox]
  }
}
foreach box $column_boxes {
  if {[$box xMin] < $west_side || [$box xMax] > $east_side || [$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  if {$column_west eq "" || [$box xMin] < $column_west} {
    set column_west [$box xMin]
  }
  if {$column_east eq "" || [$box xMax] > $column_east} {
    set column_east [$box xMax]
  }
}
if {$column_west eq ""} {
  error "nothing is placed between [lindex $names 1] and [lindex $names 2]"
}
puts [format "check_layout: centre column from %.2f to %.2f um" [microns_of $top_block $column_west] [microns_of $top_block $column_east]]

# Channel widths
set channels [list \
  [lindex $names 0] [lindex $names 1] [[lindex $boxes 0] xMax] [[lindex $boxes 1] xMin] \
  [lindex $names 1] "centre column" [[lindex $boxes 1] xMax] $column_west \
  "centre column" [lindex $names 2] $column_east [[lindex $boxes 2] xMin] \
  [lindex $names 2] [lindex $names 3] [[lindex $boxes 2] xMax] [[lindex $boxes 3] xMin]]
foreach {west east from to} $channels {
  set width [microns_of $top_block [expr {$to - $from}]]
  puts [format "check_layout: channel between %s and %s: %.2f um, limit %.1f um" $west $east $width $channel_limit]
  if {$width <= 0.0 || $width > $channel_limit} {
    lappend failed [format "channel %s to %s %.2f um" $west $east $width]
  }
}

if {[llength $failed] > 0} {
  puts "check_layout: FAIL ([join $failed {, }])"
  exit 1
}
puts "check_layout: PASS"
