# =====================================================================
# floorplan_kept.tcl : settings with a held outline and pin plan
# =====================================================================

set utilization            62.0
set aspect_ratio           1.6
set growth_after_placement 0.0
set macro_halo             2.0
set channel_minimum        14.0
set west_pins              {pix_* clk scan_in*}
set east_pins              {res_* scan_out*}
set signal_layers          M2-M7
set scan_chains            1
set core_margin            2.0
set core_size              {160.000 100.000}
set pin_plan               tests/cases/floorplan_kept_pins.txt
