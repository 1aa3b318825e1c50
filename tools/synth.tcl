# =====================================================================
# synth.tcl : gatesyn synthesis of sundance_scd
# =====================================================================

lassign $argv file_list netlist report_dir threads intra_lanes top

# A unit alone, for the size breakdown, or the whole block
if {$top eq ""} { set top sundance_scd }
set platform /opt/orfs/flow/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# Standard cells first, because the first library sets the units (ps, fF)
# and the macro views are in ns and pF.
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells kept out
# Fractional drives are the platform's usual bar. DFFHQx4, DFFLQx4 and
# the set/reset flop have no scan twin of the same polarity, and scan
# flops are swapped in during layout, not here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
              DFFASRHQNx1_ASAP7_75t_L SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  # Behavioral macro and clock gate models are for simulation only
  if {[string match "sim/*" $line]} continue
  lappend sources $line
}
close $list_file

# The lane count is the RTL's own unless the build names one
if {$intra_lanes ne ""} {
  read_rtl -top $top -parameter INTRA_LANES=$intra_lanes {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# Registers
# Every register of the source stays under its own name, so that the
# sign-off RTL check and the equivalence checker can pair them. A
# register may store the complement where that saves gates, which both
# checks follow. Under the policy keep each register also stores its
# own polarity, and the logic between registers is built as written.
set_register_policy free
set_keep_registers
set_design_rules -keep_cells
set_reset_inputs [expr {$top eq "sundance_scd" ? "rst_n" : "rst"}]

# ---------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/sundance_scd_1500_func.sdc

# Clock gates stay as instantiated, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

# The inner stages guide the equivalence checker and leave the netlist as it is
synthesize -stages [file dirname $netlist]/stages

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
file mkdir $report_dir
report_results                  > $report_dir/results.txt
report_cell_usage -flat         > $report_dir/cell_usage.txt
report_estimate                 > $report_dir/estimate.txt
report_checks -path_count 10    > $report_dir/paths.txt
write_register_record -flat       $report_dir/registers.tsv
write_netlist -flat $netlist
