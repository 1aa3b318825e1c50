# =====================================================================
# path_classes.tcl : failing setup endpoints by path class
# =====================================================================

# A record for the run notes, not a check (make path-classes).
# PATH_STAGE names the saved stage, PATH_WIRES is placement,
# global_routing or a SPEF file, and PATH_CLOCK is ideal or propagated.
# Setup at SS in the functional mode of the grade that the flow closes;
# endpoints under PATH_SLACK ps count.
source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set stage  $::env(PATH_STAGE)
set wires  $::env(PATH_WIRES)
set clock  $::env(PATH_CLOCK)
set limit  [expr {[info exists ::env(PATH_SLACK)] ? $::env(PATH_SLACK) : 0.0}]
set output $layout/reports/path_classes_$stage.txt
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/$stage.odb
if {$clock eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$clock eq "propagated"} { set_propagated_clock [all_clocks] }
switch -- $wires {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $wires }
}

# Class of a path, from its two ends
proc unit_of {name} {
  set parts [split [regsub -all {\[[0-9]+\]} $name {}] .]
  if {[llength $parts] < 2} { return top }
  if {[lindex $parts 0] eq "u_search" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc class_of {start end} {
  set start_pin [get_full_name $start]
  set end_pin   [get_full_name $end]
  if {[get_ports -quiet $start_pin] ne ""} {
    if {[string match *icg* $end_pin]} { return "port input to clock gate" }
    return "port input"
  }
  if {[get_ports -quiet $end_pin] ne ""} { return "port output" }
  set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start_pin]]
  set end_cell   [get_cells -quiet -of_objects [get_pins -quiet $end_pin]]
  if {$start_cell ne "" && [string match fakeram* [get_property $start_cell ref_name]]} {
    return "sram read"
  }
  if {$end_cell ne "" && [string match fakeram* [get_property $end_cell ref_name]]} {
    return "sram input"
  }
  if {[string match *icg* $end_pin]} { return "clock gate enable, [unit_of $end_pin]" }
  return "[unit_of $start_pin] to [unit_of $end_pin]"
}

# ---------------------------------------------------------------------
# Endpoints under the limit
# ---------------------------------------------------------------------
puts "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
            -slack_max $limit]
array set count {}
array set worst {}
array set example {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set class [class_of $start $end]
  if {![info exists count($class)]} {
    set count($class) 0
    set worst($class) 1e9
  }
  incr count($class)
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "[get_full_name $start] -> [get_full_name $end]"
  }
}

set report [open $output w]
puts $report "# Setup at SS, $func_sdc, stage $stage, wires $wires, clock $clock"
puts $report "# Endpoints with slack under $limit ps: [llength $ends]"
puts $report [format "%-44s %9s %10s  %s" class endpoints worst_ps "worst path"]
foreach class [lsort [array names count]] {
  puts $report [format "%-44s %9d %10.1f  %s" $class $count($class) $worst($class) $example($class)]
}
close $report
puts "wrote $output"
