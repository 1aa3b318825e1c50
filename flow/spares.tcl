# =====================================================================
# spares.tcl : spare cell clusters over the standard-cell area
# =====================================================================

# Sourced after global placement and the scan stitch, so the spare flops
# stay out of the chains. Every spare input is tied low by its cluster's
# tie cell and every output is left open. The gates and their tie nets
# are kept from repair and sizing. The flops are left free, since a kept
# flop stops the tree builder, and their tied clock keeps them off the
# tree.

source flow/floorplan_query.tcl

# Macros with their halo
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo}] \
                            [expr {[microns [$box yMin]] - $macro_halo}] \
                            [expr {[microns [$box xMax]] + $macro_halo}] \
                            [expr {[microns [$box yMax]] + $macro_halo}]]
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# ---------------------------------------------------------------------
# Grid cells: the center band and each channel
# ---------------------------------------------------------------------
set grid {}
proc add_grid {x0 y0 x1 y1} {
  global spare_pitch grid
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch - 0.01)))}]
  set rows    [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch - 0.01)))}]
  set width   [expr {($x1 - $x0) / $columns}]
  set height  [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend grid [list [expr {$x0 + $column * $width}] [expr {$y0 + $row * $height}] \
                         [expr {$x0 + ($column + 1) * $width}] [expr {$y0 + ($row + 1) * $height}]]
    }
  }
}

add_grid $core_x0 $band_y0 $core_x1 $band_y1
foreach span [row_channel_spans $north_macros] {
  add_grid [lindex $span 0] $band_y1 [lindex $span 1] $core_y1
}
foreach span [row_channel_spans $south_macros] {
  add_grid [lindex $span 0] $core_y0 [lindex $span 1] $band_y0
}

# Registers of each grid cell
set register_sums [lrepeat [llength $grid] {0.0 0.0 0}]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set index 0
  foreach cell $grid {
    lassign $cell x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lassign [lindex $register_sums $index] sum_x sum_y count
      lset register_sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
      break
    }
    incr index
  }
}

# ---------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------
# A cluster stands at the centroid of its cell's registers, or at the
# cell's center where the cell has none or the centroid is in a macro.
set database    [ord::get_db]
set low_master  [$database findMaster $spare_tie_low]
set row_height  [microns [[$low_master getSite] getHeight]]
set cluster 0
foreach cell $grid sums $register_sums {
  lassign $cell x0 y0 x1 y1
  lassign $sums sum_x sum_y count
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$count > 0 && ![in_macro [expr {$sum_x / $count}] [expr {$sum_y / $count}]]} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  if {[in_macro $x $y]} {
    puts "Spares: grid cell at ($x0, $y0) has no free center, no cluster"
    continue
  }

  set prefix ${spare_prefix}${cluster}_
  set low_net [odb::dbNet_create $block ${prefix}low]
  set members {}
  foreach {master_name count} [list $spare_tie_low 1 $spare_tie_high 1 {*}$spare_cluster] {
    set master [$database findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend members [odb::dbInst_create $block $master ${prefix}${kind}_$copy]
    }
  }

  # Laid out in rows of six around the cluster point, for the legalizer
  set slot 0
  foreach inst $members {
    set column [expr {$slot % 6}]
    set row    [expr {$slot / 6}]
    $inst setLocation [expr {round(($x + ($column - 3) * 1.1) * $dbu)}] \
                      [expr {round(($y + ($row - 2) * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot

    set master [$inst getMaster]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { $term connect $low_net }
    }
    if {[$master getName] eq $spare_tie_low} {
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} { $term connect $low_net }
      }
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} { $inst setDoNotTouch 1 }
  }
  $low_net setDoNotTouch 1
  incr cluster
}
puts "Spares: $cluster clusters of [llength $members] cells"
