# =====================================================================
# fanout_trees.tcl : placed buffer trees for the widest nets
# =====================================================================

# Sourced by place.tcl after global placement, scan stitching and the
# port buffers, ahead of electrical repair.
source flow/tree_builder.tcl

# ---------------------------------------------------------------------
# scan_en
# ---------------------------------------------------------------------
# Every scan flop and scan output gate, below the port buffer, and the
# clock gates on a branch of their own. The net is constant in both
# modes, so the tree is sized for slew alone and may be deep.
set scan_net [scan_port_net]
set scan_terms {}
foreach sink [collect_sinks $scan_net 0 1] {
  lassign $sink term parity
  if {$parity} { error "scan_en reaches [[$term getInst] getName] inverted" }
  if {![string match ICG* [[[$term getInst] getMaster] getName]]} { lappend scan_terms $term }
}
set scan_point [term_point [net_driver $scan_net]]
set levels [build_tree scan_en_tree $scan_net $scan_terms $scan_en_sizes 1 \
              $tree_buffer "" $scan_point]
puts "Trees: scan_en, [llength $scan_terms] sinks in $levels levels"
set scan_tree_nets [concat [list $scan_net] $tree_nets [gate_branch]]
set tree_nets {}

# ---------------------------------------------------------------------
# Internal reset
# ---------------------------------------------------------------------
# The register holds rst on QN inverted. Sinks of either polarity get a
# tree of their own, under a buffer or an inverter beside the register.
set reset_inst [find_inst $reset_register]
set reset_net  [[$reset_inst findITerm QN] getNet]
set sinks [collect_sinks $reset_net 0 1]
set reset_point [term_point [$reset_inst findITerm QN]]
foreach parity {0 1} root_cell [list $tree_buffer $tree_inverter] tag {reset_tree_n reset_tree} {
  set terms {}
  foreach sink $sinks {
    if {[lindex $sink 1] == $parity} { lappend terms [lindex $sink 0] }
  }
  set levels [build_tree $tag $reset_net $terms $reset_sizes 1 \
                $tree_buffer $root_cell $reset_point]
  puts "Trees: reset, [llength $terms] sinks of parity $parity in $levels levels"
}
set reset_tree_nets $tree_nets
set tree_nets {}

# ---------------------------------------------------------------------
# advance and the clock gate enables
# ---------------------------------------------------------------------
# advance is a timing-critical enable, so its tree has one level of
# large buffers under a stronger driver, and timing repair may still
# resize or rebuffer it. Timing-driven placement has already buffered
# it, so it is found as the first gate that both of its registers reach.
proc forward_cone {inst depth cone} {
  upvar $cone reached
  if {$depth > 4} return
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [net_loads [$term getNet]] {
      set gate [$load getInst]
      if {[[$gate getMaster] isSequential] || [[$load getMTerm] getName] eq "SI"} continue
      if {[info exists reached($gate)] && $reached($gate) <= $depth} continue
      set reached($gate) $depth
      forward_cone $gate [expr {$depth + 1}] reached
    }
  }
}

proc advance_net {sources} {
  lassign $sources first second
  array set from_first {}
  array set from_second {}
  forward_cone [find_inst $first] 1 from_first
  forward_cone [find_inst $second] 1 from_second
  set best ""
  set best_depth 99
  foreach gate [array names from_first] {
    if {![info exists from_second($gate)] || [is_repeater $gate]} continue
    set depth [expr {max($from_first($gate), $from_second($gate))}]
    if {$depth < $best_depth} {
      set best $gate
      set best_depth $depth
    }
  }
  if {$best eq ""} { error "no gate joins the sources of advance" }
  [net_driver_of $best] getNet
}

proc net_driver_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
}

# The strongest cell of the driver's own function up to a limit, and
# the drive that the driver then has
proc strengthen {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)x([0-9]+)(f?)_(ASAP7.*)$} $name -> stem drive flag tail]} { return 0 }
  set best ""
  set best_area [[$inst getMaster] getWidth]
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${stem}x(\[0-9\]+)f?_${tail}\$" [$master getName] -> size]} continue
      if {$size <= $drive || $size > $::enable_drive_limit} continue
      if {[$master getWidth] > $best_area} {
        set best $master
        set best_area [$master getWidth]
      }
    }
  }
  if {$best eq ""} { return $drive }
  $inst swapMaster $best
  regexp {x([0-9]+)} [$best getName] -> drive
  return $drive
}

# Sinks of the driver's polarity hang on the root net, or on a buffer
# beside a weak driver; the others hang on an inverter beside it.
proc enable_tree {name net} {
  global tree_nets
  set driver [net_driver $net]
  set drive  [strengthen [$driver getInst]]
  set point  [term_point $driver]
  set sinks  [collect_sinks $net 0 1]
  set levels 0
  foreach parity {0 1} tag [list $name ${name}_inverted] {
    set terms {}
    foreach sink $sinks {
      if {[lindex $sink 1] == $parity} { lappend terms [lindex $sink 0] }
    }
    if {$terms eq ""} continue
    set root_cell $::enable_inverter
    if {$parity == 0} {
      set root_cell ""
      if {$drive < $::enable_root_drive && [llength $terms] > [lindex $::enable_sizes 0]} {
        set root_cell $::enable_buffer
      }
    }
    set levels [expr {max($levels, [build_tree $tag $net $terms $::enable_sizes $::enable_top \
                                      $::enable_buffer $root_cell $point])}]
  }
  lappend tree_nets $net
  list [llength $sinks] $levels
}

set advance [advance_net $advance_sources]
lassign [enable_tree advance_tree $advance] count levels
puts "Trees: advance, $count sinks in $levels levels"

# Enable nets in front of the clock gates, up to two gates back, each
# taken from the logic gate that drives it
proc logic_net {net} {
  while {[set driver [net_driver $net]] ne "" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc tree_size {net} {
  set count 0
  foreach term [net_loads $net] {
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      incr count [tree_size [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

set enable_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [logic_net [[$inst findITerm ENA] getNet]]
  lappend enable_nets $net
  set driver [net_driver $net]
  if {$driver eq ""} continue
  foreach term [[$driver getInst] getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend enable_nets [logic_net [$term getNet]] }
  }
}
set index 0
set skipped [concat $scan_tree_nets $reset_tree_nets [list $reset_net $advance]]
foreach net [lsort -unique $enable_nets] {
  if {[lsearch -exact $skipped $net] >= 0 || [net_driver $net] eq ""} continue
  if {[[[[net_driver $net] getInst] getMaster] isSequential]} continue
  if {[tree_size $net] < $enable_min_fanout} continue
  lassign [enable_tree enable_tree_$index $net] count levels
  puts "Trees: enable [$net getName], $count sinks in $levels levels"
  incr index
}
set enable_tree_nets $tree_nets

# ---------------------------------------------------------------------
# Sizing
# ---------------------------------------------------------------------
set worst {}
foreach group {scan_tree_nets reset_tree_nets enable_tree_nets} {
  lappend worst $group [format %.1f [size_trees [set $group]]]
}
puts "Trees: worst estimated slew (ps) $worst"

# scan_en and reset trees are kept as built. The enable trees are left
# open to timing repair.
foreach net [concat $scan_tree_nets $reset_tree_nets] {
  $net setDoNotTouch 1
}
puts "Trees: [llength $tree_cells] repeaters"
