# =====================================================================
# pin_slew.tcl : slews at the SRAM inputs and output ports
# =====================================================================

# A session holds one corner and one mode, since corners loaded
# together mix their delays.
source flow/settings.tcl

set corner $::env(PIN_SLEW_CORNER)
set spef   [expr {[info exists ::env(PIN_SLEW_SPEF)] ? $::env(PIN_SLEW_SPEF) : ""}]

# The constraints set a variable of this name to the SRAM library
# cells, so the names are kept apart before they are read.
set macro_cells $sram_cells

# ---------------------------------------------------------------------
# Layout and libraries
# ---------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $sram_cells {
  read_lef $platform/lef/$cell.lef
}
read_def $::env(PIN_SLEW_DEF)

switch $corner {
  SS      { set libs $slow_libs }
  TT      { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  FF      { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

read_sdc $::env(PIN_SLEW_SDC)
set_propagated_clock [all_clocks]

# Wires are estimated from the placement when no SPEF is named
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Slews
# ---------------------------------------------------------------------
# The larger of the early and late analysis of each edge, in ps. A pin
# on two vertices (a bidirect) gives the larger of both.
proc edge_slews {pin} {
  set rise 0.0
  set fall 0.0
  foreach vertex [$pin vertices] {
    foreach analysis {min max} {
      set rise [expr {max($rise, 1e12 * [$vertex slew rise $analysis])}]
      set fall [expr {max($fall, 1e12 * [$vertex slew fall $analysis])}]
    }
  }
  format "%.3f %.3f" $rise $fall
}

# 1 when every driver of the pin's net has parasitics
set scene [lindex [sta::scenes] 0]
proc annotated {pin} {
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver]} { lappend drivers $other }
  }
  $iterator finish
  if {$drivers eq ""} { return 0 }
  foreach driver $drivers {
    if {![sta::parasitics_annotated $driver $::scene]} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
set out [open $::env(PIN_SLEW_OUT) w]
puts $out "corner $corner"
puts $out "mode $::env(PIN_SLEW_MODE)"
puts $out "parasitics [expr {$spef ne "" ? "extracted" : "estimated"}]"

# Every block in the layout, to be matched by the SRAMs below
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr blocks }
}
puts $out "macros $blocks"

puts $out "section sram_inputs"
set count 0
foreach cell $macro_cells {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
    set name [get_full_name $inst]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set pin_name [string range [get_full_name $pin] [string length $name/] end]
      puts $out "$name $cell $pin_name [edge_slews $pin] [annotated $pin]"
      incr count
    }
  }
}
puts $out "end sram_inputs $count"

puts $out "section output_ports"
set count 0
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error port $port]
  puts $out "[get_full_name $port] [edge_slews $pin] [annotated $pin]"
  incr count
}
puts $out "end output_ports $count"
close $out
