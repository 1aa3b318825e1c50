# =====================================================================
# power_small.sdc : clock of the idle power test layout
# =====================================================================

create_clock -name clk -period 740 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {enable data_in}]
set_output_delay 100 -clock clk [get_ports data_out]
