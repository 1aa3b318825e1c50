# =====================================================================
# tree_builder.tcl : clustering, placing and sizing of buffer trees
# =====================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tree_cells {}
set tree_nets  {}
set hops       0

# ---------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}

# Timing-driven placement also buffers with clock inverters (CKINVDC)
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINVDC)x} [[$inst getMaster] getName]
}

# Loads reached from a net through buffers and inverters, each with its
# parity. The repeaters passed are removed with their nets, so that the
# sinks can be regrouped. Scan inputs stay on the net that feeds them,
# since the chain link is repaired for hold on its own.
proc collect_sinks {net parity keep_root} {
  set sinks {}
  foreach term [net_loads $net] {
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {$pin eq "SI" && $keep_root} continue
    if {[is_repeater $inst]} {
      set inverts [is_inverter $inst]
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[collect_sinks $output [expr {$parity ^ $inverts}] 0]
      $term disconnect
      odb::dbInst_destroy $inst
      continue
    }
    lappend sinks [list $term $parity]
  }
  if {!$keep_root && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $sinks
}

proc term_point {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------
# Clustering
# ---------------------------------------------------------------------
# Items are {x y term}. A set is cut across its longer side, in the ratio
# of the groups on each side, until no group holds more than size items,
# which gives groups of nearly equal count and compact shape.
proc split_items {items size} {
  set count [llength $items]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $size] \
         [split_items [lrange $sorted $cut end] $size]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  set count [llength $items]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# ---------------------------------------------------------------------
# Tree building
# ---------------------------------------------------------------------
# One repeater, placed with its centre at a point inside the core; the
# legalizer later moves it to a free site close by.
proc place_repeater {name cell point} {
  global block db tree_cells
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  return $inst
}

# An item is connected to the net of a driver at point. Where it lies
# further than the reach away, buffers are strung along the way to it,
# one for each reach of wire.
proc attach {name item net point buffer} {
  global tree_nets hops
  lassign $item x y term
  lassign $point from_x from_y
  set reach [expr {round($::tree_reach * $::dbu)}]
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {($length + $reach - 1) / $reach - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($step) / ($steps + 1)}]
    set hop_point [list [expr {round($from_x + $along * ($x - $from_x))}] \
                        [expr {round($from_y + $along * ($y - $from_y))}]]
    incr hops
    set inst [place_repeater ${name}_hop_$hops $buffer $hop_point]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_hop_${hops}_net]
    [$inst findITerm Y] connect $net
    lappend tree_nets $net
  }
  $term disconnect
  $term connect $net
}

# Sinks are grouped by location, each group driven by one buffer at its
# centroid, and the buffers are grouped again. Group sizes are taken in
# turn from sizes, the last one for every level above, until top or
# fewer are left. These hang on a root repeater beside the driver, or
# on the root net itself when root_cell is empty. Returns the number of
# levels.
proc build_tree {name root_net terms sizes top buffer root_cell root_point} {
  global tree_nets
  set items [lmap term $terms { list {*}[term_point $term] $term }]
  set level 0
  while {[llength $items] > ($level == 0 ? [lindex $sizes 0] : $top)} {
    set size [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]
    incr level
    set next {}
    set index 0
    foreach group [split_items $items $size] {
      set point [centroid $group]
      set inst [place_repeater ${name}_${level}_$index $buffer $point]
      set net [odb::dbNet_create $::block ${name}_${level}_${index}_net]
      [$inst findITerm Y] connect $net
      lappend tree_nets $net
      foreach item $group {
        attach $name $item $net $point $buffer
      }
      lappend next [list {*}$point [$inst findITerm A]]
      incr index
    }
    set items $next
  }

  set net $root_net
  if {$root_cell ne ""} {
    incr level
    set inst [place_repeater ${name}_root $root_cell $root_point]
    set net [odb::dbNet_create $::block ${name}_root_net]
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $root_net
    lappend tree_nets $net
  }
  foreach item $items {
    attach $name $item $net $root_point $buffer
  }
  return $level
}

# ---------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------
proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc next_size {cell ladder} {
  set at [lsearch -exact $ladder $cell]
  if {$at < 0 || $at == [llength $ladder] - 1} { return "" }
  lindex $ladder [expr {$at + 1}]
}

# Each repeater that drives one of the nets is made larger until the
# slew at every pin of its net is under the target with estimated
# wires. scan_en is held low by case analysis, which leaves its nets
# without slews, so the case is lifted here and put back after.
proc size_trees {nets} {
  unset_case_analysis [get_ports scan_en]
  for {set pass 0} {$pass < 6} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach net $nets {
      if {[worst_slew $net] <= $::tree_slew_target} continue
      set inst [[net_driver $net] getInst]
      set cell [[$inst getMaster] getName]
      set ladder [expr {[string match INV* $cell] ? $::tree_inverters : $::tree_buffers}]
      set bigger [next_size $cell $ladder]
      if {$bigger eq ""} continue
      $inst swapMaster [$::db findMaster $bigger]
      incr changed
    }
    puts "Trees: sizing pass $pass, $changed cells made larger"
    if {$changed == 0} break
  }
  set worst 0.0
  foreach net $nets { set worst [expr {max($worst, [worst_slew $net])}] }
  set_case_analysis 0 [get_ports scan_en]
  return $worst
}

# ---------------------------------------------------------------------
# scan_en of the clock gates
# ---------------------------------------------------------------------
# The clock gates' scan enables hang on a branch of their own under the
# port buffer, because the clock tree builder moves the gates. A branch
# built before is taken out first, which needs the nets released. Returns
# the nets of the branch and the one it hangs on.
proc scan_port_net {} {
  set port_net [[$::block findBTerm scan_en] getNet]
  [[[lindex [net_loads $port_net] 0] getInst] findITerm Y] getNet
}

proc gate_branch {} {
  global tree_nets
  set scan_net [scan_port_net]
  $scan_net setDoNotTouch 0
  foreach net [$::block getNets] {
    if {[string match scan_en_gates_* [$net getName]]} { $net setDoNotTouch 0 }
  }
  set terms {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set term [$inst findITerm SE]
      $term disconnect
      lappend terms $term
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match scan_en_gates_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$::block getNets] {
    if {[string match scan_en_gates_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  set tree_nets {}
  set levels [build_tree scan_en_gates $scan_net $terms $::scan_en_gate_sizes 1 \
                $::tree_buffer "" [term_point [net_driver $scan_net]]]
  puts "Trees: scan_en of the clock gates, [llength $terms] sinks in $levels levels"
  concat [list $scan_net] $tree_nets
}
