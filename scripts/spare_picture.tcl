# =====================================================================
# spare_picture.tcl : drawing of the spare clusters and the ECO cells
# =====================================================================

# Writes an ImageMagick vector drawing (MVG) of the macros, the
# registers, the spare clusters and the spares that a change uses,
# with the nets on their pins drawn from driver to loads. PICTURE_FILE
# names the drawing.
source flow/settings.tcl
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Registers
puts $out "fill #4a6a8a stroke none"
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  puts $out "point [point {*}[center $inst]]"
}

# Spare clusters, and the spares in use
set clusters [dict create]
set used {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\[0-9\]+)_" [$inst getName] -> cluster]} continue
  dict lappend clusters $cluster $inst
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match *TIE* [[$inst getMaster] getName]]} {
      lappend used $inst
    }
  }
}
puts $out "fill none stroke #e0c040 stroke-width 2"
dict for {cluster members} $clusters {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts $out "rectangle [point [expr {$x0 - 2 * $dbu}] [expr {$y1 + 2 * $dbu}]] [point [expr {$x1 + 2 * $dbu}] [expr {$y0 - 2 * $dbu}]]"
}

# Nets of the spares in use, from driver to loads
set colours {#ff4040 #40ff80 #40c0ff #ff80ff #ffa040 #ffffff}
set index 0
set nets {}
foreach inst $used {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}
foreach net $nets {
  set colour [lindex $colours [expr {$index % [llength $colours]}]]
  incr index
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { lappend loads [$term getInst] }
  }
  if {$driver eq ""} continue
  puts $out "fill none stroke $colour stroke-width 2"
  foreach load $loads {
    puts $out "line [point {*}[center $driver]] [point {*}[center $load]]"
  }
  puts $out "fill $colour stroke none"
  puts $out "circle [point {*}[center $driver]] [point [expr {[lindex [center $driver] 0] + 3 * $dbu}] [lindex [center $driver] 1]]"
}
foreach inst $used {
  puts $out "fill #ff2020 stroke #ffffff stroke-width 1"
  set box [$inst getBBox]
  puts $out "rectangle [point [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]] [point [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}]]"
}
close $out
puts "Spare picture: [dict size $clusters] clusters, [llength $used] spares in use, [llength $nets] nets"
