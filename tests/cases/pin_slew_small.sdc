# =====================================================================
# pin_slew_small.sdc : clock and ports of the pin slew test layout
# =====================================================================

create_clock -name clk -period 1000 [get_ports clk]

# The block's constraints give this name to the SRAM library cells
set sram_cells [get_lib_cells */fakeram7_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_input_delay  100 -clock clk [get_ports data]
set_output_delay 100 -clock clk [get_ports y]
set_load 5 [all_outputs]
