# =====================================================================
# eco.tcl : incremental edit and reroute of the final layout
# =====================================================================

source flow/settings.tcl
set start final
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc constraints/sundance_scd_func.sdc
set_propagated_clock [all_clocks]
if {[file exists $layout/final.spef]} {
  read_spef -corner ss $layout/final.spef
  read_spef -corner ff $layout/final.spef
}

# ---------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------
# The edit script changes the netlist and appends every net whose pins
# it changed or moved to eco_nets.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_SCRIPT)

global_connect
detailed_placement
check_placement

# Wires of the touched nets are removed, so the router lays them anew
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ---------------------------------------------------------------------
# Reroute and fill
# ---------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement

write_db  $layout/eco.odb
write_def $layout/eco.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $layout/eco.v
puts "ECO: [llength $eco_nets] nets rerouted"
