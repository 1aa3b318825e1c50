# =====================================================================
# port_cells.tcl : port registers, port gates and drivers at the edge
# =====================================================================

# Sourced by place.tcl. A port register is one that a port reaches, or
# is driven by, through buffers and inverters alone; a port gate is a
# clock gate whose enable an input port reaches within clock_port_levels
# cells. They are given the rule's cells, put in the rows next to their
# pin before global placement, held there, and kept from resizing.
source flow/floorplan_query.tcl

proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_repeater_cell {inst} { regexp {^(BUF|INV)x} [[$inst getMaster] getName] }

proc net_driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Register behind an output port, with the repeaters in between
proc output_chain {net} {
  set chain {}
  while {1} {
    set driver [net_driver_term $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    lappend chain $inst
    if {[is_register $inst]} { return $chain }
    if {![is_repeater_cell $inst]} { return {} }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

# Registers whose data input a port reaches, with the repeaters
proc input_cells {net} {
  set cells {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_register $inst] && [[$term getMTerm] getName] eq "D"} {
      lappend cells $inst
    } elseif {[is_repeater_cell $inst]} {
      set below [input_cells [[$inst findITerm Y] getNet]]
      if {[llength $below] > 0} { lappend cells $inst {*}$below }
    }
  }
  return $cells
}

# Input port that reaches a pin within the given number of cells, or ""
proc feeding_port {term levels} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT" && ![regexp {^(clk|scan_)} [$port getName]]} { return $port }
  }
  if {$levels == 0} { return "" }
  set driver [net_driver_term $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} { return "" }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal]} continue
    set port [feeding_port $input [expr {$levels - 1}]]
    if {$port ne ""} { return $port }
  }
  return ""
}

# ---------------------------------------------------------------------
# Cells of each port
# ---------------------------------------------------------------------
set port_groups {}
set port_cells {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|scan_en|scan_in|scan_out)} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_chain $net]
  } else {
    set cells [input_cells $net]
  }
  set cells [lmap inst $cells { if {$inst in $port_cells} continue; set inst }]
  if {[llength $cells] == 0} continue
  lappend port_cells {*}$cells
  set box [$bterm getBBox]
  lappend port_groups [list $name [microns [$box yMin]] [$bterm getIoType] $cells]
}

# A port gate stands by the first input port found to reach it, with
# its registers if they are few. A gate far from its registers would
# need a clock that much earlier than theirs, which its enable from the
# port cannot spare; a gate of many registers stays among them.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set port [feeding_port [$inst findITerm ENA] $clock_port_levels]
  if {$port eq "" || $inst in $port_cells} continue
  set gated {}
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term isInputSignal] && [is_register [$term getInst]]} { lappend gated [$term getInst] }
  }
  if {[llength $gated] > $port_gate_registers} continue
  set cells [list $inst]
  foreach register $gated {
    if {$register ni $port_cells} { lappend cells $register }
  }
  lappend port_cells {*}$cells
  set box [$port getBBox]
  lappend port_groups [list [$port getName] [microns [$box yMin]] GATE $cells]
}

# ---------------------------------------------------------------------
# Cells by rule
# ---------------------------------------------------------------------
set db [ord::get_db]
set swapped 0
foreach group $port_groups {
  lassign $group name y kind cells
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set cell $port_gate_cell
    } elseif {[is_register $inst] && [string match SDFH* $master] && $kind ne "GATE"} {
      set cell [expr {$kind eq "OUTPUT" ? $port_output_register : $port_input_register}]
    } elseif {$kind eq "GATE"} {
      continue
    } elseif {[string match INV* $master]} {
      set cell $port_inverter
    } elseif {[string match BUF* $master]} {
      set cell $port_buffer
    } else {
      continue
    }
    if {$cell ne $master} {
      $inst swapMaster [$db findMaster $cell]
      incr swapped
    }
  }
}

# ---------------------------------------------------------------------
# Rows next to each pin
# ---------------------------------------------------------------------
# Each row that touches the west or east core edge is filled from that
# edge inwards, around the fixed cells already in it.
proc edge_rows {side} {
  global block core_x0 core_x1
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {$side eq "west" && abs($x0 - $core_x0) < 0.01} { lappend rows [list $row [microns [$box yMin]]] }
    if {$side eq "east" && abs($x1 - $core_x1) < 0.01} { lappend rows [list $row [microns [$box yMin]]] }
  }
  return $rows
}

# Spans taken by fixed cells in a row, in microns
proc row_blocked {row} {
  global block
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    lappend spans [list [microns [$cell xMin]] [microns [$cell xMax]]]
  }
  return $spans
}

array set row_front {}
array set row_spans {}
foreach side {west east} {
  set side_rows($side) [edge_rows $side]
  foreach entry $side_rows($side) {
    set row [lindex $entry 0]
    set row_front($row) [expr {$side eq "west" ? $core_x0 : $core_x1}]
    set row_spans($row) [row_blocked $row]
  }
}

# First free place of a given width from the edge, or "" if none within
# port_edge_depth of it
proc take_place {row side width site} {
  global row_front row_spans port_edge_depth core_x0 core_x1
  set x $row_front($row)
  while {1} {
    if {$side eq "west"} {
      set x0 [expr {ceil(($x - $core_x0) / $site - 1e-6) * $site + $core_x0}]
      set x1 [expr {$x0 + $width}]
    } else {
      set x1 [expr {$core_x1 - ceil(($core_x1 - $x) / $site - 1e-6) * $site}]
      set x0 [expr {$x1 - $width}]
    }
    if {abs(($side eq "west" ? $x1 - $core_x0 : $core_x1 - $x0)) > $port_edge_depth} { return "" }
    set clash ""
    foreach span $row_spans($row) {
      if {[lindex $span 0] < $x1 - 1e-6 && [lindex $span 1] > $x0 + 1e-6} { set clash $span }
    }
    if {$clash eq ""} break
    set x [expr {$side eq "west" ? [lindex $clash 1] : [lindex $clash 0]}]
  }
  lappend row_spans($row) [list $x0 $x1]
  set row_front($row) [expr {$side eq "west" ? $x1 : $x0}]
  return $x0
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set held 0
set port_held {}
foreach group [lsort -real -index 1 $port_groups] {
  lassign $group name y kind cells
  set side east
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set side west }
  }
  set rows [lsort -real -command [list apply {{target a b} {
    expr {abs([lindex $a 1] - $target) < abs([lindex $b 1] - $target) ? -1 : 1}
  }} $y] $side_rows($side)]
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    set spot ""
    foreach entry $rows {
      set row [lindex $entry 0]
      set x [take_place $row $side $width $site_width]
      if {$x ne ""} {
        set spot [list $row $x [lindex $entry 1]]
        break
      }
    }
    if {$spot eq ""} { error "port cells: no room at the $side edge for [$inst getName]" }
    lassign $spot row x row_y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend port_held $inst
    incr held
  }
}
puts "Port cells: [llength $port_groups] groups, $held cells held at the edge, $swapped given the rule's cell"

# Kept from resizing once the scan chains are stitched, since the
# stitching relinks their scan inputs
proc keep_port_cells {} {
  foreach inst $::port_held { $inst setDoNotTouch 1 }
}

# ---------------------------------------------------------------------
# Port drivers
# ---------------------------------------------------------------------
# Called once the ports are buffered: each port buffer takes the rule's
# cell and the nearest free place in the rows by its pin.
proc hold_port_drivers {} {
  global block dbu port_buffer site_width side_rows west_pins
  set db [ord::get_db]
  set held 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|scan_en|scan_in|scan_out)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffer ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    $buffer swapMaster [$db findMaster $port_buffer]
    set side east
    foreach pattern $west_pins {
      if {[string match $pattern $name]} { set side west }
    }
    set y [microns [[$bterm getBBox] yMin]]
    set rows [lsort -real -command [list apply {{target a b} {
      expr {abs([lindex $a 1] - $target) < abs([lindex $b 1] - $target) ? -1 : 1}
    }} $y] $side_rows($side)]
    set width [microns [[$buffer getMaster] getWidth]]
    set spot ""
    foreach entry $rows {
      set x [take_place [lindex $entry 0] $side $width $site_width]
      if {$x ne ""} {
        set spot [list [lindex $entry 0] $x [lindex $entry 1]]
        break
      }
    }
    if {$spot eq ""} { error "port cells: no room at the $side edge for [$buffer getName]" }
    lassign $spot row x row_y
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    incr held
  }
  puts "Port cells: $held port buffers held at the edge"
}
