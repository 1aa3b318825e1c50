# =====================================================================
# views.tcl : LEF abstract and one corner's Liberty view
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set corner $::env(VIEW_CORNER)
set views  $layout/views
file mkdir $views
set_thread_count $::env(THREADS)

# One corner a session
# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the level above.
set libs [dict get [dict create SS $slow_libs FF $fast_libs TT [string map {_SS_ _TT_} $slow_libs]] $corner]
foreach lib $libs { read_liberty $lib }
read_db $layout/final.odb
read_spef $layout/final.spef

# Constraints without the driving cell
# The model would otherwise count the port driver into every arc.
set source [open constraints/sundance_scd_func.sdc]
set filtered [open $views/view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" $line]} { puts $filtered $line }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name sundance_scd_$corner $views/sundance_scd_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/sundance_scd.lef
}
