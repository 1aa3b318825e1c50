# =====================================================================
# extract.tcl : parasitics of the routed layout at one corner
# =====================================================================

source flow/settings.tcl
set layout  $::env(LAYOUT_DIR)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(VIEW_CORNER)
file mkdir $handoff
set_thread_count $::env(THREADS)

read_db $layout/final.odb

# RC rules of the corner
# The kit ships one rule set with one model, so SS (maximum RC), TT and
# FF (minimum RC) extract the same wires today. A kit with a rule set a
# corner names its files here.
set rules [dict create SS $platform/rcx_patterns.rules \
                       TT $platform/rcx_patterns.rules \
                       FF $platform/rcx_patterns.rules]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $rules $corner]
write_spef $handoff/sundance_scd_$corner.spef
