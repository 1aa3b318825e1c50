# =====================================================================
# scan_en_window.tcl : scan_en timing window at one corner
# =====================================================================

source flow/settings.tcl
set layout  $::env(LAYOUT_DIR)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(VIEW_CORNER)
set name    scan_en_window_$corner
set reports $handoff/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# One corner a session
# Several loaded corners would mix their delays on the same paths.
set libs [dict get [dict create SS $slow_libs FF $fast_libs TT [string map {_SS_ _TT_} $slow_libs]] $corner]
foreach lib $libs { read_liberty $lib }
read_db $layout/final.odb
read_spef $handoff/sundance_scd_$corner.spef

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# Both mode SDCs hold scan_en by case analysis, so neither times it, and
# neither is read here. The session takes only the clock and the input
# driver from the functional SDC and puts a zero input delay on scan_en.
# Case analysis, derates, clock uncertainty and port budgets are left
# out, so every time below counts from the clock edge at the port.
set sdc $func_sdc
set source [open $sdc]
set text [read $source]
close $source
if {![regexp -line {^create_clock .*$} $text clock_line]} {
  error "$sdc has no create_clock line"
}
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) } $text -> driver driver_pin]} {
  error "$sdc has no set_driving_cell line"
}

# The clock port gets no driver, so the clock is at 0 at the port.
set session_sdc $reports/$name.sdc
set target [open $session_sdc w]
puts $target $clock_line
puts $target "set_propagated_clock \[all_clocks\]"
puts $target "set_driving_cell -lib_cell $driver -pin $driver_pin \[get_ports scan_en\]"
puts $target "set_input_delay 0 -clock clk \[get_ports scan_en\]"
close $target
read_sdc $session_sdc

# ---------------------------------------------------------------------
# Loads of scan_en
# ---------------------------------------------------------------------
set kind_names {flop "scan flops" gate "clock gates"}
set loads {}
set pins {}
set others {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  set label [get_full_name $pin]
  if {[get_property $pin is_port]} {
    lappend others $label
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin name] ne "SE"} {
    lappend others $label
  } elseif {[get_property $cell is_clock_gate]} {
    dict set loads $label gate
    lappend pins $pin
  } elseif {[get_property $cell is_sequential]} {
    dict set loads $label flop
    lappend pins $pin
  } else {
    lappend others $label
  }
}
if {![dict size $loads]} {
  error "no scan flop or clock gate SE pin is reached from scan_en"
}
set unreached [expr {[llength [get_pins -quiet -hierarchical */SE]] - [dict size $loads]}]

# Parasitics on every net of the tree
# A net left out of the SPEF would be timed with no wire at all.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [lmap {line pin} [regexp -all -inline -line {^ (\S+)$} $annotation] { set pin }]
set drivers [list scan_en]
foreach pin [get_fanout -from [get_ports scan_en]] {
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
    lappend drivers [get_full_name $pin]
  }
}
set bare_drivers [lmap pin $drivers { if {$pin in $bare} { set pin } else continue }]
if {[llength $bare_drivers]} {
  error "[llength $bare_drivers] scan_en nets have no parasitics, first at [lindex $bare_drivers 0]"
}

# ---------------------------------------------------------------------
# Timing of each load
# ---------------------------------------------------------------------
# One path end a load and edge of scan_en. A setup end carries the early
# clock arrival and a hold end the late one. Path end methods give
# seconds, and every time is kept in ns from here on.
set timing {}
foreach {delay role} {max_rise setup max_fall setup min_rise hold min_fall hold} {
  set ends [find_timing_paths -to $pins -path_delay $delay -endpoint_path_count 1 \
              -group_path_count [expr {2 * [llength $pins]}]]
  if {[llength $ends] != [llength $pins]} {
    error "$delay: [llength $ends] of [llength $pins] scan_en loads are timed"
  }
  foreach end $ends {
    set label [get_full_name [get_property $end endpoint]]
    if {![dict exists $loads $label] || [$end check_role] ne $role} {
      error "$delay: $label ends in a [$end check_role] check, not a $role check of a scan_en load"
    }
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    set clock   [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
    set margin  [expr {[$end margin] * 1e9}]
    if {$role eq "setup"} {
      set edge [expr {$arrival + $margin - $clock}]
      set check [expr {[$end target_clk_time] * 1e9 - [$end slack] * 1e9}]
    } else {
      set edge [expr {$clock + $margin - $arrival}]
      set check [expr {-[$end slack] * 1e9}]
    }
    # The slack must tell the same, or some term such as uncertainty or
    # pessimism removal has entered the path end.
    if {abs($edge - $check) > 1e-6} {
      error "$delay: $label has [format %.4f $edge] ns from its parts and [format %.4f $check] ns from its slack"
    }
    dict lappend timing $label [list $role $arrival $clock $margin $edge]
  }
}

# Worst of both edges at each load
# Before is how long scan_en must be stable ahead of the clock edge at
# the port, and after is how long it must stay stable past that edge.
set rows {}
dict for {label ends} $timing {
  set row [dict create kind [dict get $loads $label] latest -1e9 earliest 1e9 clock_early 1e9 \
             clock_late -1e9 before -1e9 after -1e9]
  foreach end $ends {
    lassign $end role arrival clock margin edge
    if {$role eq "setup"} {
      dict set row latest [expr {max([dict get $row latest], $arrival)}]
      dict set row clock_early [expr {min([dict get $row clock_early], $clock)}]
      if {$edge > [dict get $row before]} {
        dict set row before $edge
        dict set row setup $margin
        dict set row setup_arrival $arrival
      }
    } else {
      dict set row earliest [expr {min([dict get $row earliest], $arrival)}]
      dict set row clock_late [expr {max([dict get $row clock_late], $clock)}]
      if {$edge > [dict get $row after]} {
        dict set row after $edge
        dict set row hold $margin
        dict set row hold_arrival $arrival
      }
    }
  }
  dict set rows $label $row
}

# ---------------------------------------------------------------------
# Summary by kind of load
# ---------------------------------------------------------------------
proc summary {rows} {
  set sum [dict create count 0 latest -1e9 earliest 1e9 clock_early 1e9 clock_late -1e9 \
             setup -1e9 hold -1e9 before -1e9 after -1e9]
  dict for {label row} $rows {
    dict incr sum count
    foreach {key pick} {latest max earliest min clock_early min clock_late max setup max hold max} {
      dict set sum $key [tcl::mathfunc::$pick [dict get $sum $key] [dict get $row $key]]
    }
    foreach side {before after} {
      if {[dict get $row $side] > [dict get $sum $side]} {
        dict set sum $side [dict get $row $side]
        dict set sum ${side}_load $label
      }
    }
  }
  return $sum
}

set sums {}
foreach kind [dict keys $kind_names] {
  set kind_rows [dict filter $rows script {label row} { expr {[dict get $row kind] eq $kind} }]
  if {[dict size $kind_rows]} { dict set sums $kind [summary $kind_rows] }
}
set total [summary $rows]

# ---------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------
# Every load, for a closer look
set table [open $reports/${name}_loads.tsv w]
puts $table [join {load kind latest_ns earliest_ns clock_early_ns clock_late_ns setup_ns hold_ns
                   before_ns after_ns} \t]
foreach label [lsort -dictionary [dict keys $rows]] {
  set row [dict get $rows $label]
  set values [lmap key {latest earliest clock_early clock_late setup hold before after} {
    format %.4f [dict get $row $key]
  }]
  puts $table [join [concat $label [dict get $row kind] $values] \t]
}
close $table

# Window in the hand-off
set rule [string repeat = 69]
set lines [list "# $rule" "# $name.txt : timing window of scan_en at $corner" "# $rule" \
  "# Generated by make handoff (flow/scan_en_window.tcl) from the routed database." ""]
lappend lines [format "%-22s %s" Database $layout/final.odb]
lappend lines [format "%-22s %s" Parasitics $handoff/sundance_scd_$corner.spef]
lappend lines [format "%-22s %s" Constraints "$session_sdc (clock and driver of $sdc)"]
lappend lines [format "%-22s %s" "Left out" "case analysis, derates, clock uncertainty"]
lappend lines [format "%-22s %s" "Driver of scan_en" $driver/$driver_pin]
lappend lines [format "%-22s %s" Clock "clk, propagated, 0 at the port"]
lappend lines ""
lappend lines "Times in ns from the clock edge at the port. Clock gives the early"
lappend lines "arrival at the loads for setup and the late one for hold."
lappend lines ""
set columns "%-12s %6s %8s %9s %11s %10s %7s %7s %8s %8s"
lappend lines [format $columns Loads Count Latest Earliest "Clock early" "Clock late" Setup Hold \
                 Before After]
lappend lines [string repeat - 96]
set numbers "%-12s %6d %8.3f %9.3f %11.3f %10.3f %7.3f %7.3f %8.3f %8.3f"
dict for {kind sum} [dict merge $sums [dict create all $total]] {
  set title [expr {$kind eq "all" ? "all" : [dict get $kind_names $kind]}]
  lappend lines [format $numbers $title {*}[lmap key {count latest earliest clock_early clock_late
    setup hold before after} { dict get $sum $key }]]
}
lappend lines ""
lappend lines "Setup and hold are the largest in each group, each from the Liberty"
lappend lines "at the edge and slews that set the window of its load."
lappend lines ""

set before_row [dict get $rows [dict get $total before_load]]
set after_row  [dict get $rows [dict get $total after_load]]
proc from_edge {time} {
  format "%.3f ns %s" [expr {abs($time)}] [expr {$time < 0 ? "after" : "before"}]
}
set from [from_edge [dict get $total before]]
set to   [from_edge [expr {-[dict get $total after]}]]
lappend lines "Window: scan_en must be stable from $from to $to each clock edge at the port."
lappend lines [format "  Before set by %s (arrival %.3f, clock %.3f, setup %.3f)" \
                 [dict get $total before_load] [dict get $before_row setup_arrival] \
                 [dict get $before_row clock_early] [dict get $before_row setup]]
lappend lines [format "  After set by  %s (arrival %.3f, clock %.3f, hold %.3f)" \
                 [dict get $total after_load] [dict get $after_row hold_arrival] \
                 [dict get $after_row clock_late] [dict get $after_row hold]]
lappend lines ""
lappend lines [format "%-40s %d" "SE pins not reached from scan_en" $unreached]
lappend lines [format "%-40s %d" "Other endpoints, not in the window" [llength $others]]
foreach label [lsort -dictionary $others] { lappend lines "  $label" }

set target [open $handoff/$name.txt w]
puts $target [join $lines \n]
close $target
