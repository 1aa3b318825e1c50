# =====================================================================
# corners.tcl : both corners, a saved stage and its constraints
# =====================================================================

# Sourced by the stages from the clock tree on, with start naming the
# database to read.
set layout  $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib $slow_libs { read_liberty -corner ss $lib }
foreach lib $fast_libs { read_liberty -corner ff $lib }
read_db $layout/$start.odb
read_sdc $func_sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
