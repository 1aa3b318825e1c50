# =====================================================================
# clock_report.tcl : clock arrival, spread and tree cells of a stage
# =====================================================================

# A record for the run notes, not a check. CLOCK_STAGE names the saved
# stage, CLOCK_CORNER the corner (SS, TT or FF), which is loaded alone,
# and CLOCK_SPEF, if given, the extracted wires; without it the wires
# are estimated. Arrivals are without the 5% derates, as the port
# budgets count them.
source flow/settings.tcl
set start  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  if {[string match *fakeram* $lib]} {
    read_liberty $lib
  } else {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}
read_db $layout/$start.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $reports/clock_report_${start}_$corner.txt w]

# ---------------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------------
# Every buffer and inverter reached from clk, and the gates, by the
# level at which they stand
set levels {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
set registers {}
set macro_launch 0
array set cells {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {[string match macro_launch* [$inst getName]]} {
        incr macro_launch
      } else {
        incr cells($level,$master)
        dict incr levels $level
      }
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    } elseif {[string match ICG* $master]} {
      incr cells($level,ICG)
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
    } elseif {![string match fakeram* $master]} {
      lappend registers [$inst getName]
    }
  }
}
set total 0
dict for {level count} $levels { incr total $count }
puts $out "Clock buffers and inverters: $total, SRAM launch delay buffers apart: $macro_launch"
puts $out "\nCells by level"
foreach key [lsort -dictionary [array names cells]] {
  lassign [split $key ,] level master
  puts $out [format "  %2d  %-26s %5d" $level $master $cells($key)]
}

# ---------------------------------------------------------------------
# Upper levels
# ---------------------------------------------------------------------
puts $out "\nUpper levels (arrival at the output at $corner, ps)"
foreach inst [$block getInsts] {
  if {![regexp {^clk_(root|center|match|tap|gate_delay|wide_delay|leaf)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/Y]
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  puts $out [format "  %-24s %-22s %7.1f %7.1f  %7.1f  loads %3d" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property $pin arrival_max_rise] $loads]
}

# ---------------------------------------------------------------------
# Register arrival
# ---------------------------------------------------------------------
proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# Registers that launch into an SRAM input through at most six cells.
# The tree builder and the flow give them later clocks on purpose, for
# the 50 ps of hold that the SRAM inputs need.
proc launch_registers {net levels} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    } elseif {$levels > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[launch_registers [$input getNet] [expr {$levels - 1}]]
        }
      }
    }
  }
  return $found
}

set launch_levels 6
set launching {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "clk" && [$term getNet] ne "NULL"} {
      lappend launching {*}[launch_registers [$term getNet] $launch_levels]
    }
  }
}
set launching [lsort -unique $launching]
set launch_list [open $reports/clock_launch_registers_$start.txt w]
foreach name $launching { puts $launch_list $name }
close $launch_list

set arrivals {}
set ranked {}
set launch {}
set slew 0.0
foreach name $registers {
  set pin [get_pins $name/CLK]
  set behind_delay [string match macro_launch* [get_full_name [get_nets -of_objects $pin]]]
  if {$behind_delay || [lsearch -sorted -exact $launching $name] >= 0} {
    lappend launch [get_property $pin arrival_max_rise]
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
  lappend ranked [list $name [get_property $pin arrival_max_rise]]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $out "\nRegister clock arrival at $corner, SRAM launch registers apart ([llength $arrivals] registers)"
puts $out [format "  min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $arrivals]]
if {[llength $launch]} {
  puts $out "SRAM launch registers ([llength $launch] registers, $macro_launch delay buffers)"
  puts $out [format "  min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $launch]]
}
puts $out [format "  Worst clock-pin slew %.1f ps" $slew]
set ranked [lsort -real -index 1 $ranked]
puts $out "  Earliest and latest:"
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
  puts $out [format "    %-60s %6.1f" {*}$entry]
}

# Registers on port paths, against the mean
proc is_register {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }

# Registers that a net reaches through logic, forward or backward
proc port_registers {net forward levels} {
  set found {}
  if {$forward} {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {$levels > 0 && ![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[port_registers [$output getNet] 1 [expr {$levels - 1}]]
          }
        }
      }
    }
  } else {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {$levels > 0 && ![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend found {*}[port_registers [$input getNet] 0 [expr {$levels - 1}]]
          }
        }
      }
    }
  }
  return $found
}

set mean [lindex [summary $arrivals] 1]
set port_insts {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {$name in {clk rst_n scan_en} || [string match scan_* $name] || [$port getNet] eq "NULL"} continue
  set forward [expr {[$port getIoType] eq "INPUT"}]
  lappend port_insts {*}[port_registers [$port getNet] $forward 12]
}
set offsets {}
foreach inst [lsort -unique $port_insts] {
  set pin [get_pins [$inst getName]/CLK]
  lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean}]
}
puts $out [format "  Port registers (%d) against the mean  %6.1f to %6.1f ps" \
  [llength [lsort -unique $port_insts]] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Gate groups, earliest and latest
set groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum 0.0
  set count 0
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[is_register $load]} {
        set sum [expr {$sum + [get_property [get_pins [$load getName]/CLK] arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count} {
    lappend groups [list [$inst getName] $count [expr {$sum / $count}] \
      [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]]
  }
}
set groups [lsort -real -index 2 $groups]
puts $out "\nGate groups by mean register arrival (gate, registers, mean, gate clock)"
foreach group [concat [lrange $groups 0 7] [lrange $groups end-7 end]] {
  puts $out [format "  %-52s %5d %7.1f %7.1f" {*}$group]
}
close $out
puts "Clock report: $reports/clock_report_${start}_$corner.txt"
