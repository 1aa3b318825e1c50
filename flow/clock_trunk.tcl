# =====================================================================
# clock_trunk.tcl : designed clock distribution above the gates
# =====================================================================

# The upper levels come from the floorplan. A tap stands in the center
# band at each pair of facing channels, north and south. The root at the
# clk pin feeds a center driver, and that drives the taps on the upper
# clock layers. A tap that the center reaches early gets a matching
# buffer ahead of it. Each clock gate is moved to the centroid of its
# registers and hangs on the nearest tap, except a gate whose group
# spans the core, which takes the matching buffer's edge. The tree
# builder then builds the nets from the taps down and balances them.

source flow/floorplan_query.tcl

# Taps
set taps {}
foreach north_x $north_channels south_x $south_channels {
  lappend taps [expr {($north_x + $south_x) / 2}]
}
set center_x [expr {($core_x0 + $core_x1) / 2}]

# ---------------------------------------------------------------------
# Gates with their groups
# ---------------------------------------------------------------------
proc load_terms {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

proc centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $terms]
  list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

set clock_net [[$block findBTerm clk] getNet]
proc span {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Whether an input port reaches a pin through logic alone
proc port_fed {term levels} {
  set net [$term getNet]
  if {$net eq "NULL"} { return 0 }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return 1 }
  }
  if {$levels == 0} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [port_fed $input [expr {$levels - 1}]]} { return 1 }
    }
  }
  return 0
}

set gates {}
set wide_gates {}
set port_gates {}
set ungated {}
foreach term [load_terms $clock_net] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group [load_terms [[$inst findITerm GCLK] getNet]]
    # Port gates are held by their port (flow/port_cells.tcl)
    if {![$inst isFixed]} {
      lassign [centroid $group] x y
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    lappend gates $inst
    if {[span $group] > $clock_wide_span} { lappend wide_gates [$inst getName] }
    if {[port_fed [$inst findITerm ENA] $clock_port_levels]} { lappend port_gates [$inst getName] }
  } else {
    lappend ungated $term
  }
}
detailed_placement
puts "Clock trunk: gates above the taps: $wide_gates"
puts "Clock trunk: gates enabled from a port: $port_gates"

proc nearest_tap {x} {
  global taps
  set best 0
  for {set tap 1} {$tap < [llength $taps]} {incr tap} {
    if {abs([lindex $taps $tap] - $x) < abs([lindex $taps $best] - $x)} { set best $tap }
  }
  return $best
}

# Registers without a gate get a leaf driver for each tap, so that they
# hang on the tree like a gate with its group
array set tap_ungated {}
foreach term $ungated {
  lassign [[$term getInst] getLocation] x y
  lappend tap_ungated([nearest_tap [microns $x]]) $term
}
set leaf_drivers {}
foreach tap [lsort -integer [array names tap_ungated]] {
  set pins [lmap term $tap_ungated($tap) {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  lassign [centroid $tap_ungated($tap)] x y
  lappend leaf_drivers [insert_buffer -buffer_cell $clock_leaf_cell -load_pins $pins \
                          -location [list $x $y] -buffer_name clk_leaf_$tap -net_name clk_leaf_$tap]
}

# ---------------------------------------------------------------------
# Upper levels
# ---------------------------------------------------------------------
proc output_net {buffer} {
  get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]
}

proc input_pin {buffer} {
  get_pins -of_objects $buffer -filter "direction == input"
}

# Each level's net is routed on the upper clock layers at double spacing
create_ndr -name clock_trunk -spacing $trunk_ndr_spacing

proc trunk_buffer {cell pins x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name]
  set net [output_net $buffer]
  set_net_routing -layers $::trunk_layers $net
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  return $buffer
}

array set tap_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[$inst getName] in $wide_gates} continue
  lassign [$inst getLocation] x y
  lappend tap_pins([nearest_tap [microns $x]]) $pin
}

set all_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set clock_pin_y [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin]]
set root   [trunk_buffer $trunk_root_cell $all_pins [expr {$core_x0 + 1.0}] $clock_pin_y clk_root]
set center [trunk_buffer $trunk_cell $all_pins $center_x $band_y clk_center]
set_net_routing -layers $trunk_layers [get_nets clk]
assign_ndr -ndr clock_trunk -net clk

set tap_buffers {}
foreach tap [lsort -integer [array names tap_pins]] {
  lappend tap_buffers [trunk_buffer $clock_tap_cell $tap_pins($tap) [lindex $taps $tap] $band_y clk_tap_$tap]
}

# Gates enabled from a port get their clock later, as far as their
# registers allow, because the port budget counts from the mean register
# arrival and the gate's own check from its clock
set gate_delays {}
foreach name $port_gates {
  set pin [get_pins $name/CLK]
  lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
  for {set count 0} {$count < $clock_port_gate_delay} {incr count} {
    lappend gate_delays [insert_buffer -buffer_cell $clock_gate_delay_cell -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name clk_gate_delay -net_name clk_gate_delay]
  }
}

# Matching buffers ahead of the taps that the center reaches early
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} { get_property $pin arrival_max_rise }
set latest 0.0
foreach buffer $tap_buffers { set latest [expr {max($latest, [arrival [input_pin $buffer]])}] }
set match_buffers {}
foreach buffer $tap_buffers {
  if {$latest - [arrival [input_pin $buffer]] < $tap_match_threshold} continue
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  lappend match_buffers [trunk_buffer $tap_match_cell [input_pin $buffer] [microns $x] [microns $y] \
                           clk_match]
}
estimate_parasitics -placement
# Wide groups take the matching buffer's later edge where there is one,
# since their own trees are deeper than a tap's
if {[llength $match_buffers]} {
  set match_net [output_net [lindex $match_buffers 0]]
  foreach name $wide_gates {
    set pin [get_pins $name/CLK]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin $match_net $pin
  }
}
estimate_parasitics -placement
set upper [concat $root $center $match_buffers $gate_delays]
foreach buffer $upper {
  set_dont_touch $buffer
  set_dont_touch [output_net $buffer]
}
set_dont_touch [get_nets clk]
foreach buffer $tap_buffers { set_dont_touch $buffer }

# ---------------------------------------------------------------------
# Trees below the taps
# ---------------------------------------------------------------------
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -load_ratio $clock_load_ratio
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Gate delays
# ---------------------------------------------------------------------
proc tap_registers {buffer} {
  set queue [list [sta::sta_to_db_net [output_net $buffer]]]
  set registers {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend queue [[$load findITerm GCLK] getNet]
      } elseif {![string match fakeram* $master]} {
        lappend registers [get_pins [$load getName]/[[$term getMTerm] getName]]
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
  expr {$sum / [llength $pins]}
}

# Gate delays come out again where the gate's registers end up later
# than the mean of the block by more than the tolerance
proc gate_registers {name} {
  set queue [list [[[sta::sta_to_db_inst [get_cells $name]] findITerm GCLK] getNet]]
  set registers {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
        lappend registers [get_pins [$load getName]/CLK]
      }
    }
  }
  return $registers
}

set all_registers {}
foreach buffer $tap_buffers { lappend all_registers {*}[tap_registers $buffer] }
set block_mean [mean_arrival $all_registers]
foreach name $port_gates {
  set registers [gate_registers $name]
  while {[mean_arrival $registers] > $block_mean + $clock_port_tolerance} {
    set pin [get_pins $name/CLK]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[lsearch -exact $gate_delays $driver] < 0} break
    set above [get_nets -of_objects [input_pin $driver]]
    set below [output_net $driver]
    set above_kept [[sta::sta_to_db_net $above] isDoNotTouch]
    unset_dont_touch $driver
    unset_dont_touch $below
    unset_dont_touch $above
    foreach load [get_pins -of_objects $below -filter "direction == input"] {
      disconnect_pin $below $load
      connect_pin $above $load
    }
    disconnect_pin $above [input_pin $driver]
    if {$above_kept} { set_dont_touch $above }
    set gate_delays [lsearch -all -inline -not -exact $gate_delays $driver]
    delete_instance $driver
    delete_net $below
    estimate_parasitics -placement
  }
  puts [format "Clock trunk: %s registers at %.1f ps, block mean %.1f ps" $name \
    [mean_arrival $registers] $block_mean]
}

# Registers without a gate stand at the outer taps with the port
# registers. Where they end later than the block's mean by more than the
# port tolerance, a padding buffer that the tree put ahead of their leaf
# driver comes out again, as a gate delay does above.
foreach driver $leaf_drivers {
  set registers [tap_registers $driver]
  set removed 0
  while {[mean_arrival $registers] > $block_mean + $clock_port_tolerance} {
    set above [get_nets -of_objects [input_pin $driver]]
    set padding [get_cells -of_objects [get_pins -of_objects $above -filter "direction == output"]]
    if {![string match BUF* [get_property $padding ref_name]] \
          || [llength [get_pins -of_objects $above -filter "direction == input"]] != 1} break
    set upper [get_nets -of_objects [input_pin $padding]]
    disconnect_pin $above [input_pin $driver]
    disconnect_pin $upper [input_pin $padding]
    connect_pin $upper [input_pin $driver]
    delete_instance $padding
    delete_net $above
    incr removed
    estimate_parasitics -placement
  }
  puts [format "Clock trunk: %s registers at %.1f ps after %d padding buffers out, block mean %.1f ps" \
    [get_full_name $driver] [mean_arrival $registers] $removed $block_mean]
}

# Wide groups that still come early get delay ahead of their gate
foreach name $wide_gates {
  set registers [gate_registers $name]
  set added 0
  while {[mean_arrival $registers] < $block_mean - $clock_wide_tolerance && $added < $clock_wide_delay_limit} {
    set pin [get_pins $name/CLK]
    set net [get_nets -of_objects $pin]
    set kept [[sta::sta_to_db_net $net] isDoNotTouch]
    unset_dont_touch $net
    lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
    set buffer [insert_buffer -buffer_cell $tap_match_cell -load_pins $pin \
                  -location [list [microns $x] [microns $y]] -buffer_name clk_wide_delay -net_name clk_wide_delay]
    if {$kept} { set_dont_touch $net }
    set_dont_touch $buffer
    lappend gate_delays $buffer
    incr added
    estimate_parasitics -placement
  }
  puts [format "Clock trunk: %s registers at %.1f ps after %d buffers, block mean %.1f ps" $name \
    [mean_arrival $registers] $added $block_mean]
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
set upper [concat $root $center $match_buffers $gate_delays]
set report [open $reports/clock_trunk.txt w]
foreach buffer [concat $upper $tap_buffers] {
  lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
  set line [format "%-20s %-22s %7.1f %7.1f  output at %6.1f ps" [get_full_name $buffer] \
    [get_property $buffer ref_name] [microns $x] [microns $y] \
    [arrival [get_pins -of_objects $buffer -filter "direction == output"]]]
  if {$buffer in $tap_buffers} {
    set registers [tap_registers $buffer]
    append line [format "  %5d registers at %6.1f ps" [llength $registers] [mean_arrival $registers]]
  }
  puts $report $line
}
close $report
