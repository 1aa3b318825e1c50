# =====================================================================
# sundance_scd_scan_shift.sdc : scan shift mode constraints
# =====================================================================

# ---------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# scan_en is timed like every other input, under the port budget below,
# so both of its edges are checked at the SE pins of the scan flops and
# at the test enables of the clock gates, and the views carry its setup
# and hold. It carries no case value, so the functional paths are timed
# at the shift period as well.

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
set_load 5 [all_outputs]

# Output ports drive wires outside the block, so they keep the standard
# cells' 320 ps slew limit at the pin.
set_max_transition 320 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    $data_inputs
set_input_delay  {*}$outside -max 3000 $data_inputs
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
