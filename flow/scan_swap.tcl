# =====================================================================
# scan_swap.tcl : flops swapped for their scan twins
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/4_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------
# Until the chains are stitched, each flop shifts its own output back
# in, so no scan input is left floating.
set swapped 0
set missed  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[string match "DFF*" $master_name]} { lappend missed [$inst getName] }
    continue
  }
  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  [$twin findITerm CLK] connect $clock
  [$twin findITerm D]   connect $data
  [$twin findITerm QN]  connect $out
  [$twin findITerm SE]  connect $scan_enable
  [$twin findITerm SI]  connect $out
  incr swapped
}
puts "Scan swap: $swapped flops swapped"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {[llength $missed]} {
  error "[llength $missed] flops have no scan twin, such as [lindex $missed 0]"
}

write_db  $layout/5_scan_swap.odb
write_def $layout/5_scan_swap.def
