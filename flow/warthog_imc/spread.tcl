# Pin-row spreading

# The rows under the partitions' south edges hold the buffers that drive the partitions' inputs and the
# spine, packed near full where the pins gather, and their current drops the rails there most. Pad every
# buffer, inverter, delay cell and clock cell in those rows by half its width on either side, so that it
# takes twice its width and the rows' current spreads over twice as many rails and via stacks. Call it
# before each legalization, since the padding lives only in the session and new cells need it too.
set pin_row_depth 36.0

proc spread_pin_rows {} {
  set block [ord::get_db_block]
  set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "imc_lane" ? [$inst getBBox] : [continue]}}]
  set edge [tcl::mathfunc::min {*}[lmap box $lanes {$box yMin}]]
  set floor [expr {$edge - [database_units $::pin_row_depth]}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  # Group the cells by their padding in sites
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $floor || [$box yMin] >= $edge} {
      continue
    }
    set under 0
    foreach lane $lanes {
      if {[$box xMax] > [$lane xMin] && [$box xMin] < [$lane xMax]} {
        set under 1
        break
      }
    }
    if {!$under} {
      continue
    }
    set selected [regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} [$master getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set selected 1
        break
      }
    }
    if {!$selected} {
      continue
    }
    set padding [expr {([$master getWidth] / $site_width + 1) / 2}]
    dict lappend groups $padding [$inst getName]
  }

  # Pad each group
  set count 0
  dict for {padding names} $groups {
    set_placement_padding -instances [lmap name $names {sta::find_instance $name}] -left $padding -right $padding
    incr count [llength $names]
  }
  return $count
}
