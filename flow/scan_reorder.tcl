# =====================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# =====================================================================

# Sourced by cts.tcl once the clock tree is built, after the tree
# builder's helpers. A link between flops on one leaf net of the tree
# has almost no skew and meets shift-mode hold by itself, while a link
# between leaves needs hold buffers about one time in three. Each chain
# is therefore laid again so that it takes the flops of one leaf after
# another. Chain lengths and head nets stay as stitched, and each scan
# output gate stays by its port.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan inputs and scan output gates that a net reaches through repeaters
proc scan_followers {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set pin  [[$term getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $term
    } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
      lappend found $term
    } elseif {[is_repeater $inst]} {
      lappend found {*}[scan_followers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# A scan input leaves its net. A repeater left without loads goes too,
# with its net, and so on up the way, short of a chain's head.
proc release {term} {
  set net [$term getNet]
  $term disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [lsearch -exact $::heads $net] < 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} return
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# ---------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------
set heads {}
set lengths {}
set gates {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set head ""
  while 1 {
    set next [scan_followers $net]
    if {[llength $next] != 1} { error "scan chain $chain forks or ends after $length flops" }
    set term [lindex $next 0]
    set inst [$term getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    if {$head eq ""} { set head [$term getNet] }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend heads $head
  lappend lengths $length
  lappend gates $inst
}

# ---------------------------------------------------------------------
# Order by leaf
# ---------------------------------------------------------------------
# Leaves are taken in horizontal strips by their centroid, west to east
# and back again, and the flops of a leaf in the same direction. Each
# chain then starts with a flop by its scan input port, as when it was
# stitched, and its output gate stays by its port.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set strip [expr {round($scan_leaf_strip * $dbu)}]
set keyed {}
dict for {leaf flops} $leaves {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set band [expr {$y / $strip}]
  lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flops]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lassign $entry band along flops
  set sign [expr {$band % 2 ? -1 : 1}]
  set placed [lmap flop $flops { list [expr {$sign * [lindex [$flop getLocation] 0]}] $flop }]
  foreach item [lsort -integer -index 0 $placed] { lappend order [lindex $item 1] }
}

# ---------------------------------------------------------------------
# Stitch again
# ---------------------------------------------------------------------
proc nearest_flop {location} {
  lassign $location x y
  set best ""
  set best_distance -1
  foreach flop $::order {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

foreach flop $order { release [$flop findITerm SI] }
foreach gate $gates { release [$gate findITerm A] }
set chain_head [chain_heads $order $scan_chains]
set order [lmap flop $order { if {$flop in $chain_head} continue; set flop }]

set first 0
set links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  set net [lindex $heads $chain]
  set previous ""
  set slice [concat [list [lindex $chain_head $chain]] \
               [lrange $order $first [expr {$first + $length - 2}]]]
  foreach flop $slice {
    [$flop findITerm SI] connect $net
    if {$previous ne "" && [[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
      incr links
    }
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }
  # The output gate takes the new last flop, and its scan_en from the
  # leaf of the scan_en tree that serves the flop nearest the gate. The tree nets are kept from
  # repair, and are released for the move.
  set gate [lindex $gates $chain]
  [$gate findITerm A] connect $net
  set location [port_place [$block findBTerm "scan_out\[$chain\]"]]
  $gate setLocation {*}$location
  set driven [[[$gate findITerm Y] getNet] getITerms]
  foreach term $driven {
    if {[$term isInputSignal]} { [$term getInst] setLocation {*}$location }
  }
  set enable [$gate findITerm B]
  set enable_nets [list [$enable getNet] [[[nearest_flop $location] findITerm SE] getNet]]
  foreach enable_net $enable_nets { $enable_net setDoNotTouch 0 }
  $enable disconnect
  $enable connect [lindex $enable_nets 1]
  foreach enable_net $enable_nets { $enable_net setDoNotTouch 1 }
  incr first [expr {$length - 1}]
}
puts "Scan reorder: [llength $order] flops on [dict size $leaves] leaves, $links links within a leaf"
