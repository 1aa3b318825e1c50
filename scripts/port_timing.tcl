# =====================================================================
# port_timing.tcl : setup and hold of each port group, one corner
# =====================================================================

# A record for the run notes, not a check (make port-timing). The
# routed layout is timed on its extraction with the functional
# constraints of PORT_GRADE at PORT_CORNER alone: setup at SS, hold at
# FF. Each group's worst slack and its end are written.
source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set grade  $::env(PORT_GRADE)
set corner $::env(PORT_CORNER)
set_thread_count $::env(THREADS)

set libs [dict get [dict create SS $slow_libs FF $fast_libs TT [string map {_SS_ _TT_} $slow_libs]] $corner]
foreach lib $libs { read_liberty $lib }
read_db $layout/final.odb
set ::clock_tree_built 1
read_sdc [dict get $grade_sdc $grade]
set_propagated_clock [all_clocks]
read_spef $layout/final.spef

set kind [expr {$corner eq "FF" ? "min" : "max"}]
set groups {
  "pixel inputs"    {-from {pix_tdata* pix_tuser pix_tlast pix_tvalid}}
  "pix_tready"      {-to pix_tready}
  "res_tready"      {-from res_tready}
  "result outputs"  {-to {res_tdata* res_tlast res_tvalid refresh_pulse}}
  "rst_n"           {-from rst_n}
  "scan inputs"     {-from scan_in*}
}

set report [open $layout/reports/port_timing_${grade}_$corner.txt w]
puts $report "# [dict get $grade_sdc $grade], $corner, [expr {$kind eq "max" ? "setup" : "hold"}], extracted wires"
puts $report [format "%-16s %10s  %s" group slack_ps "worst end"]
foreach {name selection} $groups {
  lassign $selection direction patterns
  set ports [get_ports $patterns]
  set paths [find_timing_paths $direction $ports -path_delay $kind]
  if {[llength $paths] == 0} { error "port timing: no path for $name" }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]]
  puts $report [format "%-16s %10.1f  %s" $name [get_property $path slack] $end]
}
close $report
puts "wrote $layout/reports/port_timing_${grade}_$corner.txt"
