# =====================================================================
# detail_route.tcl : detailed routing and antenna check
# =====================================================================

source flow/settings.tcl
set start 9_groute
source flow/corners.tcl

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
file delete $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ---------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------
# The technology LEF of ASAP7 carries no antenna rules, so this is
# expected to find nothing. A violation stops the stage.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# Router violations
# The count goes to a report that the make target judges, so that a
# layout that does not close is still saved for inspection.
# The router writes the file even when it is empty.
if {![file exists $reports/route_drc.rpt]} {
  error "the router wrote no violation report"
}
set report [open $reports/route_drc.rpt]
set markers [llength [regexp -all -inline -line {^violation type:} [read $report]]]
close $report
set summary [open $reports/route_summary.txt w]
puts $summary "router_violations $markers"
close $summary

write_db  $layout/10_droute.odb
