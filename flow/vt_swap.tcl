# =====================================================================
# vt_swap.tcl : SLVT twins for the cells of failing paths
# =====================================================================

# Sourced by the repair stages. Each path that ends under the margin at
# SS is read point by point, and its LVT cells take their SLVT twin,
# slowest stage first, until the cells swapped on it would have gained
# the path's deficit at vt_gain of their delay. Port cells, which are
# kept from resizing, and cells without a twin stay. No swap takes the
# SLVT share of the placed cells over slvt_limit.
proc slvt_twin {cell} {
  if {![regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

proc slvt_share {} {
  set placed 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr placed
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  list $placed $slvt
}

proc swap_failing_paths {margin} {
  global slvt_limit vt_gain vt_rounds
  lassign [slvt_share] placed slvt
  set allowed [expr {int($placed * $slvt_limit / 100.0) - $slvt}]
  set swapped 0
  for {set round 0} {$round < $vt_rounds && $allowed > 0} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
                -slack_max $margin -scenes ss]
    if {[llength $ends] == 0} break
    set chosen {}
    foreach path_end $ends {
      set deficit [expr {$margin - [get_property $path_end slack]}]
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          lappend stages [list [expr {$arrival - $previous}] [get_full_name $inst]]
        }
        set previous $arrival
      }
      set gain 0.0
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {$gain >= $deficit} break
        lassign $stage delay name
        if {[dict exists $chosen $name]} {
          set gain [expr {$gain + $vt_gain * $delay}]
          continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        dict set chosen $name $twin
        set gain [expr {$gain + $vt_gain * $delay}]
      }
    }
    if {[dict size $chosen] == 0} break
    set count 0
    dict for {name twin} $chosen {
      if {$count >= $allowed} break
      replace_cell [get_cells $name] $twin
      incr count
    }
    incr swapped $count
    incr allowed -$count
    puts [format "SLVT swap, round %d: %d paths under %.1f ps, %d cells swapped" \
            [expr {$round + 1}] [llength $ends] $margin $count]
  }
  lassign [slvt_share] placed slvt
  puts [format "SLVT swap: %d cells swapped, SLVT %d of %d placed cells (%.2f %%)" \
          $swapped $slvt $placed [expr {100.0 * $slvt / $placed}]]
  return $swapped
}
