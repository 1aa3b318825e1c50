# =====================================================================
# wrong_mode_model.tcl : timing model written from another mode
# =====================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# The scan-shift constraints in place of the functional ones, so that
# the functional view carries the shift paths of scan_out.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(MODEL_NAME) -cell_name sundance_scd $::env(MODEL_LIB)
