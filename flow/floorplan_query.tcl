# =====================================================================
# floorplan_query.tcl : core, macro rows, channels and center band
# =====================================================================

# Sourced by the stages that lay things out from the floorplan. The
# macro rows stand along the north and south core edges, and a channel
# is a gap of at least channel_minimum between two macros of a row or
# between a macro and the core edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------
# Floorplan by query
# ---------------------------------------------------------------------
set core_box [$block getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_x1 [microns [$core_box xMax]]
set core_y0 [microns [$core_box yMin]]
set core_y1 [microns [$core_box yMax]]

set north_macros {}
set south_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {abs([lindex $entry 3] - $core_y1) < 1.0} { lappend north_macros $entry }
  if {abs([lindex $entry 1] - $core_y0) < 1.0} { lappend south_macros $entry }
}

# Channels between the macros of a row, and at its ends, as x spans
proc row_channel_spans {macros} {
  global core_x0 core_x1 channel_minimum
  set spans {}
  set edge $core_x0
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro x0 y0 x1 y1
    if {$x0 - $edge >= $channel_minimum} { lappend spans [list $edge $x0] }
    set edge [expr {max($edge, $x1)}]
  }
  if {$core_x1 - $edge >= $channel_minimum} { lappend spans [list $edge $core_x1] }
  return $spans
}

proc row_channels {macros} {
  lmap span [row_channel_spans $macros] { expr {([lindex $span 0] + [lindex $span 1]) / 2} }
}

set north_channels [row_channels $north_macros]
set south_channels [row_channels $south_macros]
if {[llength $north_channels] != [llength $south_channels]} {
  error "clock trunk: [llength $north_channels] north and [llength $south_channels] south channels"
}
set band_y0 [tcl::mathfunc::max {*}[lmap macro $south_macros {lindex $macro 3}]]
set band_y1 [tcl::mathfunc::min {*}[lmap macro $north_macros {lindex $macro 1}]]
set band_y  [expr {($band_y0 + $band_y1) / 2}]

# ---------------------------------------------------------------------
# Scan chain ends
# ---------------------------------------------------------------------
# Each chain starts with the free flop nearest its scan input port, so
# that the port path, which the functional mode times too, stays short.
# The long link that this makes to the rest of the chain runs between
# flops. Returns the heads, chain by chain.
proc chain_heads {flops chains} {
  set block [ord::get_db_block]
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set best ""
    set best_distance -1
    foreach flop $flops {
      if {$flop in $heads} continue
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend heads $best
  }
  return $heads
}

# A scan output's gate and buffer stand inside the core by their pin
proc port_place {port} {
  set box [$port getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set inset [expr {round(3.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {min(max([$box xMin], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

# SDFH has only QN, so each link inverts. Shift patterns allow for it.
