# =====================================================================
# clock_gates.tcl : tree under each clock gate, and long leaf nets
# =====================================================================

# A record for the run notes, not a check (make clock-gates). Reads the
# saved stage GATE_STAGE alone; distances and half perimeters come from
# the placement, in um.
set layout  $::env(LAYOUT_DIR)
set stage   $::env(GATE_STAGE)
set reports $layout/reports
file mkdir $reports
read_db $layout/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_cell {master} { regexp {^(BUF|INV|CKINV)} $master }
proc is_register {master} { regexp {^(SDF|DFF)} $master }

# Loads of a net, its half perimeter over the driver and every load pin
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# ---------------------------------------------------------------------
# Walk from clk
# ---------------------------------------------------------------------
# Each clock net gets its level (the root's net is 0) and the gate above
# it, or none above the gates.
set queue [list [list [[$block findBTerm clk] getNet] 0 none]]
set leaf_nets {}
array set gate_cells {}
array set gate_launch {}
array set gate_depth {}
array set gate_leaves {}
array set gate_registers {}
array set gate_macros {}
set gates {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level gate
  set queue [lrange $queue 1 end]
  set registers 0
  set macros 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_tree_cell $master]} {
      if {$gate ne "none"} {
        if {[string match macro_launch* [$inst getName]]} {
          incr gate_launch($gate)
        } else {
          incr gate_cells($gate)
        }
      }
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}] $gate]
    } elseif {[string match ICG* $master]} {
      set name [$inst getName]
      lappend gates [list $name $level]
      set gate_cells($name) 0
      set gate_launch($name) 0
      set gate_depth($name) 0
      set gate_leaves($name) 0
      set gate_registers($name) {}
      set gate_macros($name) 0
      lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] $name]
    } elseif {[is_register $master]} {
      incr registers
      if {$gate ne "none"} { lappend gate_registers($gate) $inst }
    } elseif {[string match fakeram* $master]} {
      incr macros
      if {$gate ne "none"} { incr gate_macros($gate) }
    }
  }
  if {$registers + $macros > 0} {
    lappend leaf_nets [list [$net getName] $level $gate $registers $macros [net_span $net]]
    if {$gate ne "none"} {
      incr gate_leaves($gate)
      set gate_depth($gate) [expr {max($gate_depth($gate), $level)}]
    }
  }
}

# ---------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------
set table [open $reports/clock_gates_$stage.tsv w]
puts $table [join {gate level registers macros box_w box_h gate_x gate_y mean_dist max_dist \
                   tree_cells launch_cells leaf_nets deepest} \t]
set total_cells 0
set total_launch 0
set total_leaves 0
foreach entry $gates {
  lassign $entry name level
  set gate [$block findInst $name]
  lassign [center $gate] gate_x gate_y
  set registers $gate_registers($name)
  set xs {}
  set ys {}
  set sum 0.0
  set far 0.0
  foreach inst $registers {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set sum [expr {$sum + $distance}]
    set far [expr {max($far, $distance)}]
  }
  set count [llength $registers]
  if {$count} {
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set mean   [expr {$sum / $count}]
  } else {
    lassign {0 0 0} width height mean
  }
  puts $table [join [list $name $level $count $gate_macros($name) [format %.1f $width] [format %.1f $height] \
    [format %.1f $gate_x] [format %.1f $gate_y] [format %.1f $mean] [format %.1f $far] \
    $gate_cells($name) $gate_launch($name) $gate_leaves($name) $gate_depth($name)] \t]
  incr total_cells  $gate_cells($name)
  incr total_launch $gate_launch($name)
  incr total_leaves $gate_leaves($name)
}
close $table

# ---------------------------------------------------------------------
# Leaf nets
# ---------------------------------------------------------------------
set out [open $reports/clock_gates_$stage.txt w]
puts $out "Stage $stage: [llength $gates] gates, $total_cells tree cells and $total_launch launch\
  delay buffers below them, [llength $leaf_nets] leaf nets ($total_leaves below gates)"
set spans [lmap entry $leaf_nets { lindex $entry 5 }]
set sum 0.0
foreach span $spans { set sum [expr {$sum + $span}] }
puts $out [format "Leaf net half perimeter: mean %.1f um, total %.0f um" \
  [expr {$sum / max(1, [llength $spans])}] $sum]
puts $out "\nLongest leaf nets (net, driver, driver cell, level, gate above, registers, macros, half perimeter um, driver x y)"
foreach entry [lrange [lsort -real -decreasing -index 5 $leaf_nets] 0 19] {
  lassign $entry name level gate registers macros span
  set net [$block findNet $name]
  set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
  if {$driver eq ""} {
    set driver_name port
    set driver_cell clk
    lassign {0 0} x y
  } else {
    set driver_name [[$driver getInst] getName]
    set driver_cell [[[$driver getInst] getMaster] getName]
    lassign [center [$driver getInst]] x y
  }
  puts $out [format "  %-34s %-34s %-20s %2d  %-40s %4d %2d %7.1f  %6.1f %6.1f" $name $driver_name \
    $driver_cell $level $gate $registers $macros $span $x $y]
}
close $out
puts "Clock gates: $reports/clock_gates_$stage.txt"
