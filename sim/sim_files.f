rtl/scd_pkg.sv
rtl/scd_clock_gate.sv
rtl/scd_sram_256x256.sv
rtl/scd_sram_256x128.sv
rtl/scd_sram_128x64.sv
rtl/scd_reset.sv
rtl/scd_intake.sv
rtl/scd_config.sv
rtl/scd_decimate.sv
rtl/scd_line_above.sv
rtl/scd_intra_ref.sv
rtl/scd_intra_lane.sv
rtl/scd_intra_cost.sv
rtl/scd_intra.sv
rtl/scd_ring.sv
rtl/scd_sad_clamp.sv
rtl/scd_sad_window.sv
rtl/scd_sad_row.sv
rtl/scd_sad_reduce.sv
rtl/scd_search.sv
rtl/scd_strip.sv
rtl/scd_result.sv
rtl/sundance_scd.sv
sim/fakeram7_256x256.sv
sim/fakeram_256x128.sv
sim/fakeram7_128x64.sv
sim/ICGx2_ASAP7_75t_L.sv
