# Constraints of the small block of the model check

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set memory_cells [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -min 0   [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 400 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0   [all_outputs]
set_output_delay {*}$outside -max 400 [all_outputs]
