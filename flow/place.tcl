# =====================================================================
# place.tcl : global and detailed placement, placed timing
# =====================================================================

source flow/settings.tcl
set layout  $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/5_scan_swap.odb
read_sdc $func_sdc

source $platform/setRC.tcl
# The platform's clock wire estimate is far more resistive than the M5
# that the tree will mostly use.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------
source flow/port_cells.tcl
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
# The timing-driven passes time and buffer the nets early in the
# spread, and their buffers, once kept, were a quarter of the repair
# cells. They are timed but not kept, and repair below works on the
# final places alone.

# Weight of the gated clock nets
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [[$inst findITerm GCLK] getNet] setWeight $gate_net_weight
  }
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
source flow/scan_stitch.tcl
source flow/spares.tcl

# ---------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
hold_port_drivers
# scan_en is under case analysis, which the port buffering passes over,
# yet it switches in shift mode and fans out to every scan flop. The
# port buffer is the root of its tree.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_en_port -net_name scan_en_core
source flow/fanout_trees.tcl
keep_port_cells
repair_design -case_ports

# ---------------------------------------------------------------------
# Setup repair, ideal clock
# ---------------------------------------------------------------------
repair_timing -setup

# ---------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
optimize_mirroring
check_placement
source flow/spare_report.tcl
report_spares $reports/place_spares.txt

# ---------------------------------------------------------------------
# Placed timing at SS, ideal clock
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_wns                                    > $reports/place_wns.txt
report_tns                                    > $reports/place_tns.txt
report_worst_slack -max                       > $reports/place_worst_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                              > $reports/place_electrical.txt
report_design_area                            > $reports/place_area.txt
report_cell_usage                             > $reports/place_cells.txt

# Cell count and SLVT share
# Taps and macros are left out, as the sign-off count does.
set placed 0
set slvt   0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr placed
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "placed_cells %d" $placed]
puts $summary [format "slvt_cells   %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $placed}]]
puts $summary [format "wns_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps       %.1f" [sta::total_negative_slack -max]]
close $summary

write_db  $layout/6_place.odb
write_def $layout/6_place.def

# SLVT cells may make up at most the specification's share of all cells
set share [expr {100.0 * $slvt / $placed}]
if {$share > $slvt_limit} {
  error [format "SLVT cells are %.1f %% of all cells, over the %.0f %% limit" $share $slvt_limit]
}
