# =====================================================================
# vt_picture.tcl : drawing of the SLVT cells over the floorplan
# =====================================================================

# Writes an ImageMagick vector drawing (MVG) of the macros, every
# standard cell as a faint dot and every SLVT cell as a red one, and
# the port cells held at the edges in yellow. PICTURE_FILE names the
# drawing.
read_db $::env(LAYOUT_DIR)/final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set scale 2.0
set width  [expr {round([$die xMax] * $scale / $dbu)}]
set height [expr {round([$die yMax] * $scale / $dbu)}]

proc point {x y} {
  global scale dbu height
  format "%.1f,%.1f" [expr {$x * $scale / $dbu}] [expr {$height - $y * $scale / $dbu}]
}

set out [open $::env(PICTURE_FILE) w]
puts $out "viewbox 0 0 $width $height"
puts $out "fill #101018 rectangle 0,0 $width,$height"

# Macros
puts $out "fill #3a3a48 stroke #5a5a70 stroke-width 1"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "rectangle [point [$box xMin] [$box yMax]] [point [$box xMax] [$box yMin]]"
}

# Cells by flavor
set layers {other {} slvt {} port {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  set box [$inst getBBox]
  set centre [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    dict lappend layers port $centre
  } elseif {[string match *_SL $master]} {
    dict lappend layers slvt $centre
  } else {
    dict lappend layers other $centre
  }
}
set styles {other {#4a4a5a 0.6} slvt {#ff4040 1.2} port {#ffdd33 1.6}}
set count {}
foreach layer {other slvt port} {
  lassign [dict get $styles $layer] colour radius
  puts $out "fill $colour stroke none"
  foreach centre [dict get $layers $layer] {
    lassign [split $centre ,] px py
    puts $out "circle $px,$py [expr {$px + $radius}],$py"
  }
  lappend count "$layer [llength [dict get $layers $layer]]"
}
close $out
puts "vt picture: [join $count {, }]"
