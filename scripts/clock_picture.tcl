# =====================================================================
# clock_picture.tcl : drawing of the clock tree over the floorplan
# =====================================================================

# Writes an ImageMagick vector drawing (MVG) of the macros, the clock
# nets as lines from each driver to its loads, and the clock cells,
# coloured by level. PICTURE_FILE names the drawing.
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

set colours {#ffffff #ff4040 #ff9933 #ffdd33 #66dd66 #33bbff #6677ff #bb66ff #ff66cc #aaaaaa}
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

# Nets level by level from clk

set clk_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set queue [list [list [[$block findBTerm clk] getNet] 0 [list [$clk_pin xMin] [$clk_pin yMin]]]]
set cells {}
while {[llength $queue]} {
  lassign [lindex $queue 0] net level source
  set queue [lrange $queue 1 end]
  set colour [lindex $colours [expr {min($level, [llength $colours] - 1)}]]
  set stroke [expr {$level < 3 ? 3 : ($level < 6 ? 1.5 : 0.6)}]
  puts $out "fill none stroke $colour stroke-width $stroke"
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      puts $out "line [point {*}$source] [point $x $y]"
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      lappend queue [list [[$inst findITerm $output] getNet] [expr {$level + 1}] [list $x $y]]
      lappend cells [list $x $y $level [string match ICG* $master]]
    }
  }
}

# Cells, upper levels larger
foreach cell $cells {
  lassign $cell x y level gate
  set colour [lindex $colours [expr {min($level, [llength $colours] - 1)}]]
  set radius [expr {$level < 3 ? 5 : ($gate ? 3 : 1.5)}]
  lassign [split [point $x $y] ,] px py
  puts $out "fill $colour stroke none circle $px,$py [expr {$px + $radius}],$py"
}
close $out
