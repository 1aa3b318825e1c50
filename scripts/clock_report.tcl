# =====================================================================
# clock_report.tcl : clock arrival, spread and tree cells of a stage
# =====================================================================

# A record for the run notes, not a check. CLOCK_STAGE names the saved
# stage, and CLOCK_SPEF_SS and CLOCK_SPEF_FF, if given, the extracted
# wires of each corner; without them the wires are estimated.
source flow/settings.tcl
set start $::env(CLOCK_STAGE)
source flow/corners.tcl
set_propagated_clock [all_clocks]
# Arrivals without the 5% derates, as the port budgets count them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(CLOCK_SPEF_SS)] && $::env(CLOCK_SPEF_SS) ne ""} {
  read_spef -corner ss $::env(CLOCK_SPEF_SS)
  read_spef -corner ff $::env(CLOCK_SPEF_FF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $reports/clock_report_$start.txt w]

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
puts $out "\nUpper levels (arrival at the output, ps, SS and FF)"
foreach inst [$block getInsts] {
  if {![regexp {^clk_(root|center|west|middle|east|column|tap|rung|leaf)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/Y]
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  puts $out [format "  %-24s %-22s %7.1f %7.1f  %7.1f %7.1f  loads %3d" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $loads]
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

set late {}
set early {}
set ranked {}
set launch_late {}
set launch_early {}
set slew 0.0
foreach name $registers {
  set pin [get_pins $name/CLK]
  set behind_delay [string match macro_launch* [get_full_name [get_nets -of_objects $pin]]]
  if {$behind_delay || [lsearch -sorted -exact $launching $name] >= 0} {
    lappend launch_late  [get_property $pin arrival_max_rise]
    lappend launch_early [get_property $pin arrival_min_rise]
    continue
  }
  lappend late  [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
  lappend ranked [list $name [get_property $pin arrival_max_rise]]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $out "\nRegister clock arrival, SRAM launch registers apart ([llength $late] registers)"
puts $out [format "  SS        min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $late]]
puts $out [format "  FF        min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $early]]
if {[llength $launch_late]} {
  puts $out "SRAM launch registers ([llength $launch_late] registers, $macro_launch delay buffers)"
  puts $out [format "  SS        min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $launch_late]]
  puts $out [format "  FF        min %6.1f  mean %6.1f  max %6.1f ps" {*}[summary $launch_early]]
}
puts $out [format "  Worst clock-pin slew at SS %.1f ps" $slew]
set ranked [lsort -real -index 1 $ranked]
puts $out "  Earliest and latest at SS:"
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

set mean_late  [lindex [summary $late] 1]
set mean_early [lindex [summary $early] 1]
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
  lappend offsets [expr {[get_property $pin arrival_max_rise] - $mean_late}]
  lappend offsets [expr {[get_property $pin arrival_min_rise] - $mean_early}]
}
puts $out [format "  Port registers (%d) against the mean at SS and FF  %6.1f to %6.1f ps" \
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
puts $out "\nGate groups by mean register arrival at SS (gate, registers, mean, gate clock)"
foreach group [concat [lrange $groups 0 7] [lrange $groups end-7 end]] {
  puts $out [format "  %-52s %5d %7.1f %7.1f" {*}$group]
}
close $out
puts "Clock report: $reports/clock_report_$start.txt"
