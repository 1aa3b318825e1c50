# =====================================================================
# macro_clock_delay.tcl : later clocks for registers that feed SRAMs
# =====================================================================

# The SRAM inputs need 50 ps of hold. Their clock pins hang on leaves as
# deep as the registers that launch their address, data and enables,
# so the hold margin at FF is short by up to 70 ps. Moving a macro up
# its tree overloads the upper nets, since its clock pin is a heavy
# load. The launching registers instead get their clock later, on a
# short branch of their own behind one or more buffers, as far as the
# hold slack at their own inputs allows. Hold repair then pads only
# what is left. The branch is built before the chains are laid by clock
# leaf, so that each becomes a leaf of its own there.
proc worst_slack {pins kind scene} {
  set paths [find_timing_paths -to $pins -path_delay $kind -scenes $scene]
  if {[llength $paths] == 0} { return 1e6 }
  get_property [lindex $paths 0] slack
}

# Worst setup slack of what a set of registers launches
proc launch_slack {clock_pins} {
  set paths [find_timing_paths -from $clock_pins -path_delay max -scenes ss]
  if {[llength $paths] == 0} { return 1e6 }
  get_property [lindex $paths 0] slack
}

# Hold short of the margin, summed over pins
proc hold_deficit {pins margin} {
  set deficit 0.0
  foreach pin $pins {
    set slack [worst_slack $pin min ff]
    if {$slack < $margin} { set deficit [expr {$deficit + $margin - $slack}] }
  }
  return $deficit
}

# A buffer's loads go back to its input net, and the buffer goes
proc undo_buffer {buffer clock_pins} {
  set input  [get_pins -of_objects $buffer -filter "direction == input"]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set above  [get_nets -of_objects $input]
  set below  [get_nets -of_objects $output]
  foreach pin $clock_pins {
    if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $below]} {
      disconnect_pin $below $pin
      connect_pin $above $pin
    }
  }
  disconnect_pin $above $input
  delete_instance $buffer
  delete_net $below
  estimate_parasitics -placement
}

proc delay_macro_launches {} {
  global macro_delay_buffer macro_delay_levels macro_delay_gain hold_margin \
         hold_uncertainty sram_hold_extra clock_max_slew macro_delay_setup_floor
  set macros [get_cells -filter "ref_name =~ fakeram*"]
  set sram_clocks [get_pins -of_objects $macros -filter "name == clk"]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] $sram_clocks
  estimate_parasitics -placement

  # Launching register of each SRAM input that misses the margin
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
  array set macro_pins {}
  array set launching {}
  foreach pin $macro_inputs {
    set paths [find_timing_paths -to $pin -path_delay min -scenes ff]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    if {[get_property $start direction] ne "output"} continue
    set register [get_full_name [get_cells -of_objects $start]]
    set launching($register) 1
    if {[get_property $path slack] >= $hold_margin} continue
    lappend macro_pins($register) $pin
  }

  # Registers by the clock net that reaches them
  array set groups {}
  foreach register [array names macro_pins] {
    set clock_pin [get_pins $register/CLK]
    lappend groups([get_full_name [get_nets -of_objects $clock_pin]]) $register
  }

  # A gate that clocks launching registers alone takes the delay at its
  # own clock pin, and gates that hang on one net share it, so that one
  # branch serves them all in place of one for each gate.
  set entries {}
  array set shared {}
  foreach leaf [lsort [array names groups]] {
    set net    [get_nets $leaf]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set members {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set member [get_full_name [get_cells -of_objects $load]]
      if {![info exists launching($member)]} {
        set members {}
        break
      }
      lappend members $member
    }
    if {[string match ICG* [get_property $driver ref_name]] && [llength $members]} {
      set gate [get_full_name $driver]
      set above [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]
      lappend shared($above) $gate $members
    } else {
      lappend entries [list $leaf [lmap register $groups($leaf) { get_pins $register/CLK }] $groups($leaf) {}]
    }
  }
  foreach above [lsort [array names shared]] {
    set gate_pins {}
    set enable_pins {}
    set registers {}
    foreach {gate members} $shared($above) {
      lappend gate_pins [get_pins $gate/CLK]
      lappend enable_pins [get_pins $gate/ENA]
      lappend registers {*}$members
    }
    lappend entries [list $above $gate_pins $registers $enable_pins]
  }

  set report {}
  foreach entry $entries {
    lassign $entry leaf insert_pins registers enable_pins
    set clock_pins {}
    set data_pins  $enable_pins
    set fed_pins   {}
    foreach register $registers {
      lappend clock_pins [get_pins $register/CLK]
      lappend data_pins  [get_pins -of_objects [get_cells $register] \
                            -filter "name == D"]
      if {[info exists macro_pins($register)]} { lappend fed_pins {*}$macro_pins($register) }
    }
    set fed_before  [worst_slack $fed_pins min ff]
    set data_before [worst_slack $data_pins min ff]
    set floor [expr {min($data_before, $hold_margin)}]
    set setup_before [launch_slack $clock_pins]
    set setup_floor [expr {min($setup_before, $macro_delay_setup_floor)}]
    set deficit [hold_deficit $fed_pins $hold_margin]
    set added 0
    while {$added < $macro_delay_levels && [worst_slack $fed_pins min ff] < $hold_margin} {
      set buffer [insert_buffer -load_pins $insert_pins -buffer_cell $macro_delay_buffer \
                    -buffer_name macro_launch -net_name macro_launch]
      estimate_parasitics -placement
      # A buffer that costs the registers' own hold margin, gains little
      # at the SRAMs because other launches set their hold, leaves a
      # clock slew over the tree's own limit, or takes the setup slack
      # of what the registers launch under the floor is taken out again.
      set deficit_now [hold_deficit $fed_pins $hold_margin]
      set slew 0.0
      foreach pin [concat $clock_pins $insert_pins] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
      if {[worst_slack $data_pins min ff] < $floor || $slew > $clock_max_slew \
            || [launch_slack $clock_pins] < $setup_floor \
            || $deficit_now > $deficit - $macro_delay_gain * [llength $fed_pins]} {
        undo_buffer $buffer $insert_pins
        break
      }
      set deficit $deficit_now
      incr added
    }
    lappend report [format "%-40s %3d regs %d buffers  fed hold %6.1f -> %6.1f  own hold %6.1f -> %6.1f" \
      $leaf [llength $registers] $added $fed_before [worst_slack $fed_pins min ff] \
      $data_before [worst_slack $data_pins min ff]]
  }
  return $report
}
