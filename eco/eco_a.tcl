# =====================================================================
# eco_a.tcl : ECO A in metal, on the base's routed layout
# =====================================================================

# A refreshed strip carries a budget offset of 0. The offset registers
# are already forced to 0 by one net of their fan-in when the strip has
# no reference. That net, found by the control point search, reaches
# them through an AND with the refresh register's inverted output,
# built from a spare cell, so no cell is added, removed or moved. Only
# the nets whose pins change are routed again.

source flow/settings.tcl
set base    $::env(BASE_LAYOUT)
set layout  $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc constraints/sundance_scd_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# ---------------------------------------------------------------------
# Registers that change
# ---------------------------------------------------------------------
# The patch covers exactly the registers whose next state differs
# between the base and the patched netlist.
# Names are compared without the escapes that the database keeps.
set patched_registers {^u_strip\.offset_q\[[0-9]+\]\$_DFF_P_$}
set refresh_register  {u_strip.refresh_q$_DFF_P_}

set changed {}
set diff_file [open $::env(ECO_DIFF)]
foreach line [split [read $diff_file] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  if {$kind ne "changed"} { error "ECO A: the netlists differ in more than next states: $line" }
  lappend changed $name
}
close $diff_file

set registers {}
foreach inst [$block getInsts] {
  if {[regexp $patched_registers [string map {\\ ""} [$inst getName]]]} { lappend registers $inst }
}
set names [lsort [lmap inst $registers {string map {\\ ""} [$inst getName]}]]
if {$names ne [lsort $changed]} {
  error "ECO A: patch covers [llength $names] registers, the netlists differ at [llength $changed]"
}
set refresh [$block findInst $refresh_register]
if {$refresh eq "NULL"} { error "ECO A: no $refresh_register" }
set refresh_inverted [[$refresh findITerm QN] getNet]

# Synthesis may let a register store its complement. The gate below
# takes QN as the inverted flag, so the register record must show the
# refresh register with its own polarity.
set record [open $::env(ECO_REGISTERS)]
set polarity ""
foreach line [split [read $record] \n] {
  lassign [split $line \t] source fate instance pin sense
  if {$instance eq $refresh_register} { set polarity "$pin $sense" }
}
close $record
if {$polarity ne "QN inverted"} {
  error "ECO A: $refresh_register is recorded as '$polarity', not as QN inverted"
}

# ---------------------------------------------------------------------
# Control point
# ---------------------------------------------------------------------
# Its loads that reach only the offset registers move to the new net.
set control_file [open $::env(ECO_CONTROL)]
set moved {}
foreach line [split [read $control_file] \n] {
  switch -- [lindex $line 0] {
    net   { set control_name [lindex $line 1] }
    value { set control_value [lindex $line 1] }
    load  { lappend moved [lrange $line 1 2] }
  }
}
close $control_file

# Database names keep the escapes that the netlist drops
set escaped [dict create]
foreach inst [$block getInsts] { dict set escaped [string map {\\ ""} [$inst getName]] $inst }
set control [$block findNet $control_name]
if {$control eq "NULL"} {
  foreach net [$block getNets] {
    if {[string map {\\ ""} [$net getName]] eq $control_name} { set control $net }
  }
}
if {$control eq "NULL"} { error "ECO A: no control net $control_name" }

# ---------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------
# A spare is free while its output is open
proc free_spares {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match ${::spare_prefix}*_${kind}_* [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lappend found $inst
  }
  return $found
}

proc nearest {spares x y} {
  set best ""
  set best_distance 1e12
  foreach spare $spares {
    lassign [$spare getLocation] sx sy
    set length [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$length < $best_distance} {
      set best $spare
      set best_distance $length
    }
  }
  list $best [expr {$best_distance / double($::dbu)}]
}

# Inputs leave the tie net, which is routed again. The spare and its
# tie net are released from dont_touch for the edit, and kept again.
proc take {inst} {
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend ::touched $net
    $net setDoNotTouch 0
    $term disconnect
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------
global_route -start_incremental

# The gate stands nearest the centroid of the control net's driver and
# the loads that move.
set terms {}
foreach term [$control getITerms] {
  if {[$term isOutputSignal]} { lappend terms $term }
}
foreach load $moved {
  lassign $load inst_name pin
  if {![dict exists $escaped $inst_name]} { error "ECO A: no instance $inst_name" }
  set term [[dict get $escaped $inst_name] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] ne $control} { error "ECO A: $inst_name/$pin is not on $control_name" }
  lappend terms $term
}
set sum_x 0
set sum_y 0
foreach term $terms {
  lassign [[$term getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $terms]}]
set y [expr {$sum_y / [llength $terms]}]

set touched [list $control $refresh_inverted]
set gated [odb::dbNet_create $block eco_a_control]
lappend touched $gated

# Held at 0 the control net takes an AND with the inverted refresh flag.
# Held at 1 it takes an OR with the flag, as a NAND of its inverse.
if {$control_value == 0} {
  lassign [nearest [free_spares and2x2] $x $y] gate gate_distance
  if {$gate eq ""} { error "ECO A: no free AND2 spare" }
  take $gate
  [$gate findITerm A] connect $control
  [$gate findITerm B] connect $refresh_inverted
  [$gate findITerm Y] connect $gated
  set used [list $gate]
} else {
  lassign [nearest [free_spares nand2x1] $x $y] gate gate_distance
  if {$gate eq ""} { error "ECO A: no free NAND2 spare" }
  regexp "^${spare_prefix}(\[0-9\]+)_" [$gate getName] -> cluster
  set inverter [lindex [lsearch -all -inline -glob [lmap spare [free_spares invx2] {$spare getName}] \
                          ${spare_prefix}${cluster}_*] 0]
  if {$inverter eq ""} { error "ECO A: no free inverter in cluster $cluster" }
  set inverter [$block findInst $inverter]
  set inverse [odb::dbNet_create $block eco_a_control_n]
  lappend touched $inverse
  take $gate
  take $inverter
  [$inverter findITerm A] connect $control
  [$inverter findITerm Y] connect $inverse
  [$gate findITerm A] connect $inverse
  [$gate findITerm B] connect $refresh_inverted
  [$gate findITerm Y] connect $gated
  set used [list $inverter $gate]
}
foreach load $moved {
  lassign $load inst_name pin
  set term [[dict get $escaped $inst_name] findITerm $pin]
  $term disconnect
  $term connect $gated
}
foreach cell $used { $cell setDoNotTouch 1 }

set report [open $reports/eco_a_cells.txt w]
puts $report "control_net   $control_name held at $control_value"
puts $report "loads_moved   [llength $moved]"
foreach load $moved { puts $report "  [join $load /]" }
foreach cell $used {
  lassign [$cell getLocation] cx cy
  puts $report [format "spare_used    %-28s %-22s at (%.2f, %.2f) um" [$cell getName] [[$cell getMaster] getName] \
                  [microns $cx] [microns $cy]]
}
puts $report [format "gate_to_loads %.1f um" $gate_distance]
close $report

# ---------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_a_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set markers 0
if {[file exists $reports/eco_a_drc.rpt]} {
  set drc [open $reports/eco_a_drc.rpt]
  set markers [llength [regexp -all -inline -line {^violation type:} [read $drc]]]
  close $drc
}

# ---------------------------------------------------------------------
# Views of the changed layout
# ---------------------------------------------------------------------
write_db  $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $layout/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
read_spef -corner ss $layout/final.spef
read_spef -corner ff $layout/final.spef

# Timing of the changed paths and of the block, at SS and FF
set ends [get_pins -hierarchical {u_strip.offset_q*/D}]
report_checks -path_delay max -corner ss -to $ends -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/eco_a_setup_ss.txt
report_checks -path_delay max -corner ss -from [get_pins -hierarchical {u_strip.refresh_q*/CLK}] \
  -to $ends -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
                                              > $reports/eco_a_refresh_ss.txt
report_checks -path_delay min -corner ff -to $ends -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/eco_a_hold_ff.txt

# Every path through a rerouted net, since the new wires load their
# drivers
set through [open $reports/eco_a_through.txt w]
foreach net $touched {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} continue
  foreach {corner delay} {ss max ff min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner -through $sta_net -format end -digits 1
    }
    puts $through "[$net getName] $corner $delay\n$text"
  }
}
close $through

set setup_ends 1e9
set hold_ends  1e9
foreach pin $ends {
  set setup_ends [expr {min($setup_ends, [get_property $pin slack_max])}]
  set hold_ends  [expr {min($hold_ends, [get_property $pin slack_min])}]
}

set kinds [dict create]
foreach inst $used { dict incr kinds [[$inst getMaster] getName] }
set summary [open $reports/eco_a_summary.txt w]
puts $summary "registers_patched  [llength $registers]"
dict for {kind count} $kinds { puts $summary [format "spares_used        %-24s %d" $kind $count] }
puts $summary "nets_rerouted      [llength $touched]"
puts $summary "router_violations  $markers"
puts $summary [format "patched_setup_ps   %.1f" $setup_ends]
puts $summary [format "patched_hold_ps    %.1f" $hold_ends]
puts $summary [format "setup_wns_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_wns_ps        %.1f" [sta::worst_slack -min]]
close $summary

if {$markers > 0} { error "ECO A: the router left $markers violations, see reports/eco_a_drc.rpt" }
