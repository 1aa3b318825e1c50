# =====================================================================
# eco.tcl : LVT twins where timing allows, repair of what routing left, then incremental reroute
# =====================================================================

source flow/settings.tcl
set start 10_droute
source flow/corners.tcl
source flow/tree_builder.tcl

set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Checks on extracted wires
# ---------------------------------------------------------------------
# Setup and hold at SS and FF in the functional mode, hold in the shift
# mode, and the capacitance limits in both, all as constrained. Slew is
# held under eco_max_slew in both. The extra SRAM hold margin of the
# earlier repairs covered estimated wires, so it is not asked for here.
# scan_en is held by case analysis in the functional mode, so its limits
# are read with the case lifted; the shift mode times it.
proc read_mode {mode} {
  read_sdc [dict get $::mode_sdc $mode]
  set_propagated_clock [all_clocks]
  set_max_transition $::eco_max_slew [current_design]
}

proc limit_drivers {} {
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    with_output_to_variable text { report_check_types $check -violators -digits 1 }
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_property $driver instance]]
      }
    }
  }
  lsort -unique $drivers
}

# Returns the misses and the drivers over a limit
proc check_routed {label} {
  global layout rules
  extract_parasitics -ext_model_file $rules
  write_spef $layout/11_eco.spef
  set misses {}
  set drivers {}
  foreach mode {func scan_shift} {
    read_mode $mode
    read_spef -corner ss $layout/11_eco.spef
    read_spef -corner ff $layout/11_eco.spef
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    if {$mode eq "func" && $setup < $::eco_setup_floor} { lappend misses "setup $mode [format %.1f $setup] ps" }
    if {$hold < $::eco_hold_floor} { lappend misses "hold $mode [format %.1f $hold] ps" }
    if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
    set over [limit_drivers]
    if {$over ne ""} { lappend misses "limits $mode [llength $over] drivers" }
    lappend drivers {*}$over
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps, %d drivers over a limit %s" \
            $label $mode $setup $hold [llength $over] $over]
  }
  read_mode func
  read_spef -corner ss $layout/11_eco.spef
  read_spef -corner ff $layout/11_eco.spef
  list $misses [lsort -unique $drivers]
}

# ---------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------
# A cell's footprint and place, and a net's pins, before the edits, so
# that the nets whose wires no longer fit are found after them.
proc layout_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state i:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$::block getNets] {
    set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    dict set state n:[$net getName] $pins
  }
  return $state
}

proc touched_nets {before} {
  set nets {}
  foreach inst [$::block getInsts] {
    set key i:[$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $key] && [dict get $before $key] eq $now} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { lappend nets [$term getNet] }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set key n:[$net getName]
    set pins [lsort [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]]
    if {![dict exists $before $key] || [dict get $before $key] ne $pins} { lappend nets $net }
  }
  lsort -unique $nets
}

# The next drive of the same function: up the tree ladders for the
# buffers and inverters on them, by name for other cells
proc stronger {inst} {
  set cell [[$inst getMaster] getName]
  set ladder [expr {[string match INV* $cell] ? $::tree_inverters : $::tree_buffers}]
  if {[regexp {^(BUF|INV)x} $cell]} {
    regsub {_ASAP7_75t_(L|SL)$} $cell {_ASAP7_75t_L} base
    set next [next_size $base $ladder]
    if {$next ne "" && [string match *_SL $cell]} { regsub {_L$} $next {_SL} next }
    if {$next ne ""} { return $next }
  }
  if {![regexp {^(.*)x([0-9]+)f?_(ASAP7.*)$} $cell -> stem drive tail]} { return "" }
  set best ""
  set best_drive 99
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${stem}x(\[0-9\]+)f?_${tail}\$" [$master getName] -> size]} continue
      if {$size > $drive && $size < $best_drive} {
        set best [$master getName]
        set best_drive $size
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------
# LVT twins for the SLVT cells that the routed timing spares
# ---------------------------------------------------------------------
# The twins keep the footprint, pins and wires, so nothing is rerouted,
# and the checks below judge the result like any other edit.
source flow/vt_recover.tcl
extract_parasitics -ext_model_file $rules
write_spef $layout/11_eco.spef
read_mode func
read_spef -corner ss $layout/11_eco.spef
read_spef -corner ff $layout/11_eco.spef
recover_leakage $vt_recover_floor $vt_recover_margins

# ---------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------
# Hand edits come from ECO_SCRIPT, if one is named, and are made in the
# first round.
set eco_script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : ""}]
set eco_nets {}
file delete $reports/eco_drc.rpt
lassign [check_routed before] misses drivers
set rounds 0
while {($misses ne "" || ($eco_script ne "" && $rounds == 0)) && $rounds < $eco_rounds} {
  incr rounds
  set before [layout_state]
  global_route -start_incremental
  if {$rounds == 1 && $eco_script ne ""} { source $eco_script }

  # Drivers over a limit take the next drive up. Tree nets are kept from
  # repair, so this is the only change they get.
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set cell [stronger $inst]
    if {$cell ne ""} { $inst swapMaster [$db findMaster $cell] }
  }

  # Hold and setup on the layout's own extraction, which is still
  # loaded. Repair aims over each floor, since it stops at its margin
  # and the check below takes the floor as a strict bound. Hold buffers
  # lost up to 1.8 ps between the repair's estimate of their new wires
  # and the extraction of the rerouted nets, so hold aims 2 ps over.
  set repair_margin [expr {$eco_hold_floor + 2}]
  if {[lsearch -glob $misses "hold func*"] >= 0} {
    repair_timing -hold -hold_margin $repair_margin {*}$hold_repair_options
  }
  if {[lsearch -glob $misses "hold scan_shift*"] >= 0} {
    read_mode scan_shift
    repair_timing -hold -hold_margin $repair_margin {*}$hold_repair_options
    read_mode func
  }
  if {[lsearch -glob $misses "setup*"] >= 0} {
    repair_timing -setup -setup_margin [expr {$eco_setup_floor + 1}]
  }
  estimate_parasitics -global_routing

  global_connect
  detailed_placement
  check_placement

  # Wires of the touched nets are removed, so the router lays them anew
  set touched [touched_nets $before]
  lappend eco_nets {*}$touched
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  puts "ECO round $rounds: [llength $drivers] drivers made stronger, [llength $touched] nets rerouted"

  lassign [check_routed "round $rounds"] misses drivers
}

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
# Misses that the rounds did not mend stop the stage, so that sign-off
# never reads them unnoticed.
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set report [open $reports/eco_drc.rpt]
  set markers [llength [regexp -all -inline -line {^violation type:} [read $report]]]
  close $report
}
set summary [open $reports/eco_summary.txt w]
puts $summary "eco_rounds        $rounds"
puts $summary "eco_nets          [llength [lsort -unique $eco_nets]]"
puts $summary "router_violations $markers"
puts $summary "misses_left       [llength $misses]"
foreach miss $misses { puts $summary "  $miss" }
close $summary
if {$rounds == 0} { puts "ECO: nothing left to repair" }

write_db $layout/11_eco.odb
# Setup under the floor but not negative is left to sign-off
set failed {}
foreach miss $misses {
  if {[string match "setup*" $miss] && [lindex $miss 2] >= 0} continue
  lappend failed $miss
}
if {$failed ne "" || $markers > 0} {
  error "ECO left [llength $failed] misses and $markers router violations, see reports/eco_summary.txt"
}
