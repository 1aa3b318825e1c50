# =====================================================================
# cts.tcl : clock tree from clk through the stage gates
# =====================================================================

source flow/settings.tcl
set start 6_place
source flow/corners.tcl

# The port cells are kept from resizing, which also bars connecting
# their clock and scan pins, so they are released for this stage.
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}

# ---------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------
# The SRAM clock pins stay behind their stage gates and are balanced
# with the registers there, so no macro tree of their own is built.
source flow/clock_trunk.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# scan_en of the clock gates
# ---------------------------------------------------------------------
# The tree builder moves the clock gates towards the clock root, away
# from the branch that placement built for their scan enables, so the
# branch is built again where they now stand.
source flow/tree_builder.tcl
set gate_nets [gate_branch]
puts "Trees: worst estimated slew (ps) [format %.1f [size_trees $gate_nets]]"
foreach net $gate_nets {
  $net setDoNotTouch 1
}

# Later clocks for the registers that launch into the SRAMs
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source flow/macro_clock_delay.tcl
set launch_report [open $reports/cts_macro_launch.txt w]
# A second pass takes the launches that the first one brought forward
foreach pass {1 2} {
  foreach line [delay_macro_launches] { puts $launch_report "$pass $line" }
}
close $launch_report

# Scan chains by clock leaf
source flow/scan_reorder.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

# ---------------------------------------------------------------------
# Tree reports
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -scenes ss                  > $reports/cts_skew_ss.txt
report_clock_skew -scenes ff                  > $reports/cts_skew_ff.txt
report_check_types -max_slew -max_capacitance -violators -scenes ss > $reports/tree_electrical.txt

# Macro clock arrivals, to compare with the registers' latency
set macro_report [open $reports/cts_macro_clocks.txt w]
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $macro -filter "name == clk"]
  with_output_to_variable arrival { report_arrival -scene ss $pin }
  puts $macro_report "[get_full_name $macro] $arrival"
}
close $macro_report

foreach inst $kept_cells { $inst setDoNotTouch 1 }
write_db  $layout/7_cts.odb
