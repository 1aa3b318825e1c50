# =====================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed DEF
# =====================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $sram_cells {
  read_lef $platform/lef/$cell.lef
}

read_def $env(LAYOUT_DEF)
write_verilog $env(LAYOUT_NETLIST)
