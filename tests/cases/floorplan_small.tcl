# =====================================================================
# floorplan_small.tcl : settings for the floorplan check test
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
set core_size              {}
set pin_plan               {}
