# =====================================================================
# global_route.tcl : global routing and repair on its wires
# =====================================================================

source flow/settings.tcl
set start 8_cts_repair
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# SRAM hold margin
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_extra}] $sram_clocks

# Scan chain heads
set scan_heads [get_cells -of_objects [get_fanout -from [get_ports scan_in*] -endpoints_only]]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $scan_head_hold_extra}] \
  [get_pins -of_objects $scan_heads -filter "name == CLK"]

# Pixel input registers
set pixel_registers [get_cells -of_objects \
  [get_fanout -from [get_ports {pix_tdata* pix_tuser pix_tlast pix_tvalid}] -endpoints_only]]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $pixel_hold_extra}] \
  [get_pins -of_objects $pixel_registers -filter "name == CLK"]

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max                       > $reports/groute_setup_before.txt
report_worst_slack -min                       >> $reports/groute_setup_before.txt

# ---------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------
global_route -start_incremental
repair_design
source flow/vt_swap.tcl
swap_failing_paths $setup_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------------
# Timing at SS and FF, global routes
# ---------------------------------------------------------------------
report_worst_slack -max                       > $reports/groute_setup.txt
report_tns                                    > $reports/groute_tns.txt
report_check_types -min_delay -scenes ss      > $reports/groute_hold_ss.txt
report_check_types -min_delay -scenes ff      > $reports/groute_hold_ff.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                              > $reports/groute_electrical.txt
report_design_area                            > $reports/groute_area.txt

write_db  $layout/9_groute.odb
