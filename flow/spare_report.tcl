# =====================================================================
# spare_report.tcl : spare cells by type and distance to registers
# =====================================================================

# report_spares FILE writes the spare cells by type, their share of the
# cells, the distance from each register to the nearest cluster, taken
# between cell origins along x plus y, the spares in use (an output
# connected) and the center of each cluster.
proc report_spares {file} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set prefix $::spare_prefix
  set types  [dict create]
  set used   {}
  set sums   [dict create]
  set cells  0
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock] || [$master getName] eq $::tap_cell || [$master getName] in $::fill_cells} continue
    incr cells
    lassign [$inst getLocation] x y
    if {[string match ${prefix}* $name]} {
      dict incr types [$master getName]
      set in_use 0
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match TIE* [$master getName]]} { set in_use 1 }
      }
      if {$in_use} { lappend used "$name [$master getName]" }
      regexp "^${prefix}(\[0-9\]+)_" $name -> cluster
      if {![dict exists $sums $cluster]} { dict set sums $cluster {0 0 0} }
      lassign [dict get $sums $cluster] sum_x sum_y count
      dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers [list $name $x $y]
    }
  }
  set centers {}
  set places {}
  dict for {cluster sum} $sums {
    lassign $sum sum_x sum_y count
    lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend places [format "  %-4s %7.1f %7.1f" $cluster [expr {$sum_x / $count / double($dbu)}] \
                      [expr {$sum_y / $count / double($dbu)}]]
  }

  set distances {}
  foreach register $registers {
    lassign $register name x y
    set nearest 1e12
    foreach center $centers {
      lassign $center cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend distances [list [expr {$nearest / double($dbu)}] $name]
  }
  set distances [lsort -real -index 0 $distances]
  set total [tcl::mathop::+ {*}[dict values $types]]

  set report [open $file w]
  puts $report [format "spare_clusters    %d" [dict size $sums]]
  puts $report [format "spare_cells       %d (%.2f %% of %d cells)" $total [expr {100.0 * $total / $cells}] $cells]
  dict for {type count} $types {
    puts $report [format "  %-24s %4d" $type $count]
  }
  if {[llength $distances] > 0} {
    set count [llength $distances]
    set mean  [expr {[tcl::mathop::+ {*}[lmap item $distances {lindex $item 0}]] / $count}]
    puts $report [format "registers         %d" $count]
    puts $report [format "distance_mean_um  %.1f" $mean]
    puts $report [format "distance_p95_um   %.1f" [lindex $distances [expr {int(0.95 * ($count - 1))}] 0]]
    puts $report [format "distance_max_um   %.1f (%s)" {*}[lindex $distances end]]
  }
  puts $report "spares_in_use     [llength $used]"
  foreach item $used { puts $report "  $item" }
  puts $report "clusters, center x and y in um"
  foreach place $places { puts $report $place }
  close $report
}
