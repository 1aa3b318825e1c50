# =====================================================================
# vt_recover.tcl : LVT twins for the SLVT cells that timing can spare
# =====================================================================

# Sourced by the routed repair stage, with the layout's own extraction
# and the functional constraints loaded. At SS an SLVT cell leaks about
# six times as much as its LVT twin, so the SLVT cells that the repairs
# before routing placed carry a third of the block's leakage, and the
# leakage sets the idle share at SS. A cell whose worst setup slack is
# over the floor by a round's margin takes its LVT twin, which has the
# same footprint, pins and wires. Each path that then ends under the
# floor gets back the SLVT cells of that round, until no path that a
# swap of the round touched is under it. Clock network cells, which
# would move the clock arrivals, and cells kept from change stay.
proc lvt_twin {cell} {
  if {![regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} twin]} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  return $twin
}

# Worst setup slack over the pins of a cell, in ps; an unconstrained
# cell counts as having none to spare.
proc cell_setup_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Names of the cells on each path that ends under the floor
proc cells_under_floor {floor} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $floor] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict keys $names
}

proc recover_leakage {floor margins} {
  set recovered 0
  set start [clock seconds]
  foreach margin $margins {
    # Candidates of the round, on the timing before it
    set round {}
    set unsure 0
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {![string match *_SL $master] || [get_property $cell liberty_cell] eq "NULL"} continue
      set twin [lvt_twin $master]
      if {$twin eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [drives_clock $cell]} continue
      set slack [cell_setup_slack $cell]
      if {$slack eq ""} { incr unsure; continue }
      if {$slack < $floor + $margin} continue
      dict set round [get_full_name $cell] [list $master $twin]
    }
    dict for {name masters} $round { replace_cell [get_cells $name] [lindex $masters 1] }

    # Paths pushed under the floor get their SLVT cells back
    set restored 0
    for {set pass 0} {$pass < 20} {incr pass} {
      set back 0
      foreach name [cells_under_floor $floor] {
        if {![dict exists $round $name]} continue
        replace_cell [get_cells $name] [lindex [dict get $round $name] 0]
        dict unset round $name
        incr back
      }
      incr restored $back
      if {$back == 0} break
    }
    incr recovered [dict size $round]
    puts [format "LVT recovery, margin %g ps: %d cells swapped, %d of them back to SLVT, %d without slack, worst setup %.1f ps" \
            $margin [expr {[dict size $round] + $restored}] $restored $unsure [sta::worst_slack -max]]
  }
  # Share of the cells with a timing model, which leaves out the fillers
  set cells 0
  set slvt 0
  foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq "NULL"} continue
    incr cells
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
  }
  puts [format "LVT recovery: %d cells to LVT in %d s, SLVT %d of %d cells (%.2f %%)" \
          $recovered [expr {[clock seconds] - $start}] $slvt $cells [expr {100.0 * $slvt / $cells}]]
  return $recovered
}
