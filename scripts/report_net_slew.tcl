# =====================================================================
# report_net_slew.tcl : worst slew of the wide net groups
# =====================================================================

# A record for the run notes, not a check. The layout, its parasitics
# and the report file come from the environment: NET_SLEW_STAGE names
# the saved stage (final by default), NET_SLEW_SPEF a parasitics file
# (wires are estimated from the placement without it) and NET_SLEW_OUT
# the report.
source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set stage  [expr {[info exists ::env(NET_SLEW_STAGE)] ? $::env(NET_SLEW_STAGE) : "final"}]
set spef   [expr {[info exists ::env(NET_SLEW_SPEF)] ? $::env(NET_SLEW_SPEF) : ""}]
set output [expr {[info exists ::env(NET_SLEW_OUT)] ? $::env(NET_SLEW_OUT) : "$layout/reports/net_slew.txt"}]

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/$stage.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# Slew limit
# Every standard cell of the SS libraries carries the same limit, and
# the constraints set none of their own, so the tightest one in the
# Liberty files stands for every pin.
set limit 1e9
foreach lib $slow_libs {
  if {![string match *asap7sc7p5t* $lib]} continue
  set text [exec zcat -f $lib]
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
    set limit [expr {min($limit, $value)}]
  }
}

# ---------------------------------------------------------------------
# Net groups
# ---------------------------------------------------------------------
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]
}

# A net and every net below it through buffers and inverters
proc repeated {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets {*}[repeated $output] }
    }
  }
  return $nets
}

proc logic_net {net} {
  while {[set driver [net_driver $net]] ne "" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc find_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { return $inst }
  }
  error "no instance matches $pattern"
}

# The first gate past repeaters that both registers of advance reach
proc reached_gates {inst} {
  set gates {}
  set nets [repeated [[$inst findITerm QN] getNet]]
  foreach net $nets {
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![is_repeater [$term getInst]]} { lappend gates [$term getInst] }
    }
  }
  return $gates
}

lassign $advance_sources first second
set joined {}
foreach gate [reached_gates [find_inst $first]] {
  if {[lsearch -exact [reached_gates [find_inst $second]] $gate] >= 0} { lappend joined $gate }
}
if {[llength $joined] != 1} { error "advance: [llength $joined] gates join its registers" }
foreach term [[lindex $joined 0] getITerms] {
  if {[$term isOutputSignal]} { set advance_net [$term getNet] }
}

set scan_en_nets [repeated [[$block findBTerm scan_en] getNet]]
set reset_nets   [repeated [[[find_inst $reset_register] findITerm QN] getNet]]
set advance_nets [repeated $advance_net]

# Clock gate enables: the net on each enable pin and the repeated nets
# from the gate that drives it
set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend enable_nets {*}[repeated [logic_net [[$inst findITerm ENA] getNet]]]
}
set enable_nets [lsort -unique $enable_nets]

# ---------------------------------------------------------------------
# Slews by mode
# ---------------------------------------------------------------------
proc worst_pins {nets count} {
  set rows {}
  foreach net [lsort -unique $nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]
}

set report [open $output w]
proc repeater_count {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    set driver [net_driver $net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} { incr count }
  }
  return $count
}

puts $report [format "%-10s %-12s %6s %9s %8s %8s %8s  %s" mode group nets repeaters \
                "slew_ps" "limit_ps" "margin" "worst pin"]
foreach mode {func scan_shift} {
  read_sdc [dict get $::mode_sdc $mode]
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # scan_en is held by case analysis in both modes, which leaves its
  # nets without slews, so it is measured last with the case lifted.
  foreach group {reset advance enable scan_en} {
    if {$group eq "scan_en"} { unset_case_analysis [get_ports scan_en] }
    set nets [set ${group}_nets]
    set worst [worst_pins $nets 5]
    lassign [lindex $worst 0] slew pin
    puts $report [format "%-10s %-12s %6d %9d %8.1f %8.1f %8.1f  %s" $mode $group [llength $nets] \
                    [repeater_count $nets] $slew $limit [expr {$limit - $slew}] $pin]
    foreach row [lrange $worst 1 end] {
      puts $report [format "%-10s %-12s %6s %9s %8.1f %8s %8s  %s" "" "" "" "" [lindex $row 0] "" "" [lindex $row 1]]
    }
  }
}
close $report
puts "Net slews written to $output"
