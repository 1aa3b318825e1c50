# =====================================================================
# model_ports.tcl : port slacks of a timing model at a top
# =====================================================================

# One view a session: the corner's standard cells for the driving
# cell, the block's timing model and a top that holds one instance of it.
source flow/settings.tcl

set corner $::env(MODEL_CORNER)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------
# Libraries and top
# ---------------------------------------------------------------------
switch $corner {
  SS      { set libs $slow_libs }
  TT      { set libs [string map {_SS_ _TT_} $slow_libs] }
  FF      { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
set macro_libs [lmap cell $sram_cells { file join $sram_lib_dir $cell.lib }]
foreach lib $libs {
  if {$lib ni $macro_libs} { read_liberty $lib }
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_TOP)
link_design $::env(MODEL_TOP_NAME)

read_sdc $::env(MODEL_SDC)

# ---------------------------------------------------------------------
# Slack of each port
# ---------------------------------------------------------------------
# Worst setup and hold of the paths from an input or to an output, as
# the hand-off reports give them for the flat block.
set skipped $::env(MODEL_SKIP_PORTS)
set ports [open $::env(MODEL_OUT) w]
puts $ports "port\tdirection\tsetup_ps\thold_ps"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $skipped} continue
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -sort_by_slack \
                 -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks none
    } else {
      set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      lappend slacks [format %.1f $worst]
    }
  }
  puts $ports [join [concat $port $direction $slacks] \t]
}
close $ports
puts "wrote $::env(MODEL_OUT)"
