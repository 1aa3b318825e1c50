# =====================================================================
# scan_stitch.tcl : scan chains stitched by location
# =====================================================================

# Sourced by place.tcl after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------
# Flops are taken in horizontal strips, west to east and back again, so
# that each link of a chain is short.
set strip [expr {round($scan_strip * $dbu)}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set heads [chain_heads $flops $scan_chains]
set flops [lmap flop $flops { if {$flop in $heads} continue; set flop }]
set count [llength $flops]
set removed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {($count * $chain) / $scan_chains}]
  set last  [expr {($count * ($chain + 1)) / $scan_chains - 1}]
  set net [port_net $block "scan_in\[$chain\]"]
  set slice [concat [list [lindex $heads $chain]] [lrange $flops $first $last]]
  foreach flop $slice {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low until now. Each output is gated by
  # scan_en, because most chains end on a datapath flop without reset and
  # would otherwise show an unknown value in functional mode.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  set place [port_place $port]
  set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
  $gate setLocation {*}$place
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net $block scan_en]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated

  # Port buffer after the gate
  set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set driven [odb::dbNet_create $block "scan_out_driven_$chain"]
  [$buffer findITerm Y] connect $driven
  $port connect $driven
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set driver [lindex [$tied getITerms] 0]
    odb::dbNet_destroy $tied
    set tied "NULL"
    if {$driver eq ""} break
    set cell [$driver getInst]
    set inputs {}
    foreach term [$cell getITerms] {
      if {[$term isInputSignal]} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $cell
    incr removed
    if {[llength $inputs] == 1 && [lindex $inputs 0] ne "NULL"} { set tied [lindex $inputs 0] }
  }
}
puts "Scan stitch: $count flops in $scan_chains chains, $removed tie cells and buffers removed"
