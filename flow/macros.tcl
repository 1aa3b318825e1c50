# =====================================================================
# macros.tcl : SRAM rows, keep-outs and taps
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------
# Instance names sort into bank order (dictionary order reads bank[10]
# after bank[9]), whatever the hierarchy above them is called.
proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lmap name [lsort -dictionary $names] { $block findInst $name }
}

set ring_macros [macros_of $block fakeram7_256x256]
set line_macros [macros_of $block fakeram_256x128]
set half_macros [macros_of $block fakeram7_128x64]
if {[llength $ring_macros] != 17 || [llength $line_macros] != 2 || [llength $half_macros] != 1} {
  error "expected 17 ring, 2 line-store and 1 half-sum macros, found\
         [llength $ring_macros], [llength $line_macros] and [llength $half_macros]"
}

# ---------------------------------------------------------------------
# North and south rows
# ---------------------------------------------------------------------
# A channel opens wherever a macro with its pins east (MY) is followed by
# one with its pins west (R0), and at the row ends where pins face the
# core edge. The channels share what the core width leaves over.
proc place_row {row y ring_macros line_macros core_left core_right minimum} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set insts {}
  set width 0.0
  set channels 0
  set previous ""
  foreach entry $row {
    lassign $entry kind index orient
    set inst [lindex [expr {$kind eq "ring" ? $ring_macros : $line_macros}] $index]
    lappend insts [list $inst $orient]
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
    if {$orient eq "R0" && $previous ne "R0"} { incr channels }
    set previous $orient
  }
  if {$previous eq "MY"} { incr channels }
  set channel [expr {($core_right - $core_left - $width) / $channels}]
  if {$channel < $minimum} {
    error [format "channel of %.2f um is below the %.1f um minimum" $channel $minimum]
  }

  set x $core_left
  set previous ""
  foreach pair $insts {
    lassign $pair inst orient
    if {$orient eq "R0" && $previous ne "R0"} { set x [expr {$x + $channel}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
    set previous $orient
  }
  return $channel
}

set macro_height [expr {double([[[lindex $ring_macros 0] getMaster] getHeight]) / $dbu}]
# Macro origins snap up to the 48 nm grid, so the north row starts one
# step lower to stay inside the core.
set north_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set north_channel [place_row $north_row $north_y $ring_macros $line_macros \
                     $core_left $core_right $channel_minimum]
set south_channel [place_row $south_row $core_bottom $ring_macros $line_macros \
                     $core_left $core_right $channel_minimum]
puts [format "Macros: channels %.2f um (north) and %.2f um (south)" $north_channel $south_channel]

# Half-sum macro
# It stands on the east line-store macro with its pins toward the
# intake, over the mouth of the line-store channel.
set half [lindex $half_macros 0]
set line_east [lindex $line_macros 1]
set half_x [expr {double([[$line_east getBBox] xMin]) / $dbu}]
# Its lowest pin (rd_out[0]) lies 48 nm above its edge, too close to
# the obstruction of a macro abutting below, so the two are kept a few
# grid steps apart.
set half_y [expr {double([[$line_east getBBox] yMax]) / $dbu + $stack_gap}]
place_macro -macro_name [$half getName] -location [list $half_x $half_y] -orientation R0
$half setPlacementStatus FIRM

# ---------------------------------------------------------------------
# Keep-outs and taps
# ---------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $ring_macros $line_macros $half_macros] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db  $layout/2_macros.odb
write_def $layout/2_macros.def
