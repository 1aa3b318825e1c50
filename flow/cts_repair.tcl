# =====================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# =====================================================================

source flow/settings.tcl
set start 7_cts
source flow/corners.tcl

# Port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again over the estimated tree.
set ::clock_tree_built 1
estimate_parasitics -placement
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
# Electrical and setup repair at SS
# ---------------------------------------------------------------------
repair_design
source flow/vt_swap.tcl
swap_failing_paths $setup_margin
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------------------------
# Hold repair at SS and FF
# ---------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Shift mode
# The port budgets differ and scan_en is timed, so hold is repaired
# once more under the shift constraints. The functional ones
# are read back before anything else is judged.
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------
global_connect
detailed_placement
optimize_mirroring
check_placement

# ---------------------------------------------------------------------
# Timing at SS and FF, estimated wires
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max                       > $reports/cts_setup.txt
report_tns                                    > $reports/cts_tns.txt
report_check_types -min_delay -scenes ss      > $reports/cts_hold_ss.txt
report_check_types -min_delay -scenes ff      > $reports/cts_hold_ff.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1         > $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                              > $reports/cts_electrical.txt

write_db  $layout/8_cts_repair.odb
