# =====================================================================
# pins.tcl : port placement on the west and east edges
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs { read_liberty $lib }
read_db $layout/2_macros.odb

# Pin band
# Ports stay within the centre band between the two macro rows, where
# the port registers sit.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set middle [expr {double([[$block getDieArea] yMax]) / $dbu / 2}]
set band_bottom 0.0
set band_top    [expr {2 * $middle}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top    [expr {double([$box yMax]) / $dbu}]
  if {$bottom + $top < 2 * $middle} {
    set band_bottom [expr {max($band_bottom, $top)}]
  } else {
    set band_top [expr {min($band_top, $bottom)}]
  }
}
set band_bottom [expr {$band_bottom + 2 * $macro_halo}]
set band_top    [expr {$band_top - 2 * $macro_halo}]

set west_names [lmap port [get_ports $west_pins] { get_name $port }]
set east_names [lmap port [get_ports $east_pins] { get_name $port }]

# A kept pin plan puts every signal port where it was; without one the
# ports are placed in the band, on their edges
if {$pin_plan ne ""} {
  set plan [open $pin_plan]
  set placed {}
  foreach line [split [read $plan] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line port layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $port
  }
  close $plan
  foreach port [concat $west_names $east_names] {
    if {$port ni $placed} { error "pins: $port is not in $pin_plan" }
  }
  puts "Pins: [llength $placed] ports placed from $pin_plan"
} else {
  set_io_pin_constraint -pin_names $west_names -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names $east_names -region right:$band_bottom-$band_top
  place_pins -hor_layers $pin_layer -ver_layers M5
}

write_db  $layout/3_pins.odb
write_def $layout/3_pins.def
