# =====================================================================
# sundance_scd_func.sdc : functional mode constraints
# =====================================================================

# ---------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------
create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held low in functional mode, so the clock gates' test
# pins and the scan multiplexers pass only functional paths.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {res_tdata* res_tlast res_tvalid refresh_pulse}]

# Output ports drive wires outside the block, so they keep the standard
# cells' 320 ps slew limit at the pin.
set_max_transition 320 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, pixel stream
set west_inputs  [get_ports {pix_tdata* pix_tuser pix_tlast pix_tvalid}]
set west_outputs [get_ports pix_tready]
set_input_delay  {*}$outside -min 0   $west_inputs
set_input_delay  {*}$outside -max 300 $west_inputs
set_output_delay {*}$outside -min 0   $west_outputs
set_output_delay {*}$outside -max 300 $west_outputs

# East edge, result stream and refresh pulse
set east_inputs  [get_ports res_tready]
set east_outputs [get_ports {res_tdata* res_tlast res_tvalid refresh_pulse}]
set_input_delay  {*}$outside -min 0   $east_inputs
set_input_delay  {*}$outside -max 370 $east_inputs
set_output_delay {*}$outside -min 0   $east_outputs
set_output_delay {*}$outside -max 370 $east_outputs

# Reset and scan
set other_inputs  [get_ports {rst_n scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay  {*}$outside -min 0   $other_inputs
set_input_delay  {*}$outside -max 370 $other_inputs
set_output_delay {*}$outside -min 0   $other_outputs
set_output_delay {*}$outside -max 370 $other_outputs
