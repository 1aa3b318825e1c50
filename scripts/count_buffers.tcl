# =====================================================================
# count_buffers.tcl : buffers and inverters of a stage by cause
# =====================================================================

# A record for the run notes, not a check. BUFFER_STAGE names the saved
# stage, BUFFER_BEFORE the list that the stage before it wrote, if any,
# so that the cells new in this stage are counted apart, and BUFFER_OUT
# the folder of the lists.
source flow/settings.tcl
set layout  $::env(LAYOUT_DIR)
set stage   $::env(BUFFER_STAGE)
set before  [expr {[info exists ::env(BUFFER_BEFORE)] ? $::env(BUFFER_BEFORE) : ""}]
set reports [expr {[info exists ::env(BUFFER_OUT)] ? $::env(BUFFER_OUT) : "$layout/reports"}]
file mkdir $reports

read_db $layout/$stage.odb
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]
}

# Loads past any further repeaters
proc end_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[is_repeater $load]} {
      lappend loads {*}[end_loads $load]
    } else {
      lappend loads [list [[$load getMaster] getName] [[$term getMTerm] getName]]
    }
  }
  foreach port [$net getBTerms] { lappend loads [list PORT [$port getName]] }
  return $loads
}

# What the register and macro inputs past a hold cell are: a scan input,
# an SRAM pin or another input. A hold cell may pad a net ahead of a
# gate, so gates are followed as far as so many levels.
proc hold_ends {inst levels} {
  set kinds {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return {} }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load   [$term getInst]
    set master [[$load getMaster] getName]
    set pin    [[$term getMTerm] getName]
    if {[string match fakeram* $master]} {
      lappend kinds sram
    } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
      lappend kinds [expr {$pin eq "SI" ? "scan" : "func"}]
    } elseif {[is_repeater $load]} {
      lappend kinds {*}[hold_ends $load $levels]
    } elseif {$levels > 0 && [$load findITerm Y] ne "NULL"} {
      lappend kinds {*}[hold_ends $load [expr {$levels - 1}]]
    } else {
      lappend kinds func
    }
  }
  return $kinds
}

# ---------------------------------------------------------------------
# Causes
# ---------------------------------------------------------------------
# The repair steps name their cells by a prefix. Hold cells are told
# apart by what they end on: a scan input (shift-mode links), an SRAM
# pin or any other register input (functional mode).
proc cause {inst} {
  set name [$inst getName]
  switch -regexp -- $name {
    {^_[0-9]+_$}                       { return synthesis }
    {^hold[0-9]+$} {
      set kinds [lsort -unique [hold_ends $inst 3]]
      if {"scan" in $kinds} { return "hold, scan link" }
      if {"sram" in $kinds} { return "hold, SRAM input" }
      return "hold, functional"
    }
    {^macro_launch} { return "clock, SRAM launch delay" }
    {^(rebuffer|split|remap|clone|gate_clone)} { return "setup repair" }
    {^(load_slew|max_cap|max_length|wire|fanout)} { return "electrical repair" }
    {^clkbuf|^clkload|^clk}            { return "clock tree" }
    {^(input|output)[0-9]+$}           { return "port buffers" }
    {^scan_out_buffer|^scan_en_port}   { return "scan ports" }
    {^scan_en_tree|^scan_en_gates}     { return "tree, scan_en" }
    {^reset_tree}                      { return "tree, reset" }
    {^advance_tree|^enable_tree}       { return "tree, advance and enables" }
  }
  regsub -all {[0-9]+} $name N pattern
  return "other ($pattern)"
}

set known {}
if {$before ne ""} {
  set file [open $before]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} { dict set known [lindex $line 0] 1 }
  }
  close $file
}

set list [open $reports/buffers_$stage.txt w]
set all {}
set new {}
foreach inst [$block getInsts] {
  if {![is_repeater $inst]} continue
  set reason [cause $inst]
  puts $list [list [$inst getName] [[$inst getMaster] getName] $reason]
  dict incr all $reason
  if {$before ne "" && ![dict exists $known [$inst getName]]} { dict incr new $reason }
}
close $list

set summary [open $reports/buffers_${stage}_summary.txt w]
puts $summary [format "%-30s %8s %8s" "cause ($stage)" present new]
set total_all 0
set total_new 0
foreach reason [lsort [dict keys $all]] {
  set count_new [expr {[dict exists $new $reason] ? [dict get $new $reason] : 0}]
  puts $summary [format "%-30s %8d %8d" $reason [dict get $all $reason] $count_new]
  incr total_all [dict get $all $reason]
  incr total_new $count_new
}
puts $summary [format "%-30s %8d %8d" total $total_all $total_new]
close $summary
puts "Buffers of $stage written to $reports/buffers_${stage}_summary.txt"
