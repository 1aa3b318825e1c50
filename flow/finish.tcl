# =====================================================================
# finish.tcl : fillers, final views and extracted timing
# =====================================================================

source flow/settings.tcl
set start 11_eco
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $layout/final.odb
write_def $layout/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $layout/final.v

# ---------------------------------------------------------------------
# Timing at SS and FF, extracted wires
# ---------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout/final.spef
read_spef -corner ss $layout/final.spef
read_spef -corner ff $layout/final.spef

report_worst_slack -max                       > $reports/final_setup.txt
report_tns                                    > $reports/final_tns.txt
report_check_types -min_delay -scenes ss      > $reports/final_hold_ss.txt
report_check_types -min_delay -scenes ff      > $reports/final_hold_ff.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1                                   > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                              > $reports/final_electrical.txt
report_clock_skew                             > $reports/final_skew.txt

# ---------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------
# Cells leave out taps, fillers and macros, as the sign-off count does.
# Utilization counts cells, taps and macros over the core.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set placed 0
set slvt   0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_cells} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || $name eq $tap_cell} continue
  incr placed
  if {[string match *_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

source flow/spare_report.tcl
report_spares $reports/final_spares.txt

set summary [open $reports/final_summary.txt w]
puts $summary [format "placed_cells     %d" $placed]
puts $summary [format "slvt_cells       %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $placed}]]
puts $summary [format "utilization_pct  %.2f" [expr {100.0 * $used_area / $core_area}]]
puts $summary [format "setup_wns_ps     %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps      %.1f" [sta::worst_slack -min]]
close $summary
