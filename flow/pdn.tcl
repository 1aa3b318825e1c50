# =====================================================================
# pdn.tcl : power grid on M8 and M9 down to rails and macros
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/3_pins.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]

# At the default cut pitch the V6 and V8 arrays break their spacing
# rules, so every stack takes the wider pitch that V8 needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# M8 mesh
# M8 runs along the rails, so it is a grid of its own: in the core grid
# the tool takes M8 for the rails' next layer and finds no way up. Each
# strap is narrow and centred on a rail of its own net, so the stacks of
# the other net's rails pass beside it.
set m8_offset  [expr {10 * $row_pitch + $row_pitch / 2}]
set m8_spacing [expr {9 * $row_pitch + $row_pitch / 2 - $m8_width}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width, reached by
# stacks from the M9 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# A full-width stack under a 1.6 um strap breaks the width limit of its M5
# and M7 pads, so the columns of cuts are capped. Each stack still has a
# single V5 cut, the largest resistance in it, so the drop over a macro
# falls with the number of straps that cross it.
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 \
  -max_columns $sram_stack_columns

pdngen

# Mesh vias on rail stacks
# Where an M8 strap crosses an M9 strap of its net, a rail stack already
# joins them, and the mesh's own via array beside it leaves V8 cuts 17 nm
# apart against the 57 nm rule. The mesh via is removed there, and the
# strap keeps its connection through the stack's cuts. Mesh vias are told
# by the M8 height in their generated name (via8_9_WIDTH_HEIGHT_...), or
# by having no V7 array at their place. A strap on the core's
# top or bottom rail is cut by the core edge, so its vias stand off the
# stack's centre there and are matched within one strap width.
set mesh_height [expr {round($m8_width * $dbu)}]
set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower {}
  set upper {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set name [[$box getBlockVia] getName]
      if {[string match via7_8_* $name]} {
        dict set lower [$box getViaXY] 1
      } elseif {[string match via8_9_* $name]} {
        lappend upper $box
      }
    }
  }
  set stacks {}
  set meshes {}
  foreach box $upper {
    lassign [$box getViaXY] x y
    set height [lindex [split [[$box getBlockVia] getName] _] 3]
    if {$height != $mesh_height && [dict exists $lower [list $x $y]]} {
      dict lappend stacks [expr {$y / $mesh_height}] [list $x $y]
    } else {
      lappend meshes $box
    }
  }
  foreach box $meshes {
    lassign [$box getViaXY] x y
    set near {}
    set band [expr {$y / $mesh_height}]
    foreach key [list [expr {$band - 1}] $band [expr {$band + 1}]] {
      if {[dict exists $stacks $key]} { lappend near {*}[dict get $stacks $key] }
    }
    foreach stack $near {
      lassign $stack stack_x stack_y
      if {abs($stack_y - $y) <= $mesh_height
          && $stack_x >= [$box xMin] && $stack_x <= [$box xMax]} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "Power grid: $removed mesh vias removed over rail stacks"

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $layout/4_pdn.odb
write_def $layout/4_pdn.def
