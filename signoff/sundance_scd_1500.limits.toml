# Sundance-SCD sign-off limits of the 1.5 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# Macro estimates of the 1.35 GHz grade, scaled by 1.5/1.35 and rounded up
[power]
macro_mw = { fakeram7_256x256 = 4.45, fakeram_256x128 = 2.23, fakeram7_128x64 = 1.12 }

# Core clock, 1.5 GHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets stay in picoseconds, as in the 1.35 GHz grade
# Pixel stream on the west edge, abutting the pre-processor
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Result stream and refresh pulse on the east edge, toward rate control
[[timing.port]]
name = ["res_*", "refresh_pulse"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Reset, clock and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained run: four samples a cycle, strip record within 192 cycles
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_strip_latency_cycles"
max = 192

# Sustained run: one region search every 128 cycles, measured at the
# result port between consecutive region records of one strip
[[goal]]
figure = "bench_region_interval_cycles"
max = 128

# Same outline as the 1.35 GHz grade: 1.6:1 at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 112710
