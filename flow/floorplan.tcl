# =====================================================================
# floorplan.tcl : die, core, rows and tracks
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc

# ---------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is sized for the routed cell area, counting every flop as its
# scan twin. Taps are estimated from the row count, since they are
# placed only once the macros are down.
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set tech_site $found }
}
set site_width  [expr {double([$tech_site getWidth]) / $dbu}]
set row_height  [expr {double([$tech_site getHeight]) / $dbu}]
set tap_master  [$db findMaster $tap_cell]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set routed_area [expr {$macro_area + $cell_area * (1.0 + $cell_growth)}]
set core_area   [expr {$routed_area / ($utilization / 100.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_distance + 8)}]
  set core_area [expr {($routed_area + $taps * $tap_area) / ($utilization / 100.0)}]
}

# Snap the height to an even number of rows and the width to sites
set rows        [expr {2 * round($core_height / $row_height / 2.0)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]

puts [format "Floorplan: scan cells %.0f um2, macros %.0f um2, routed estimate %.0f um2" \
        $cell_area $macro_area $routed_area]
puts [format "Floorplan: core by estimate %.3f x %.3f um" $core_width $core_height]

# A core kept from an earlier release overrides the estimate, so that
# the block keeps its slot at the level above
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  set rows [expr {round($core_height / $row_height)}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 2} {
    error "floorplan: kept core height $core_height um is not an even number of rows"
  }
  if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
    error "floorplan: kept core width $core_width um is not a whole number of sites"
  }
  puts [format "Floorplan: core kept at %.3f x %.3f um, %.1f %% of it by the routed estimate" \
          $core_width $core_height [expr {100.0 * $routed_area / ($core_width * $core_height)}]]
}
puts [format "Floorplan: core %.3f x %.3f um, %d rows, aspect %.3f" \
        $core_width $core_height $rows [expr {$core_width / $core_height}]]

# ---------------------------------------------------------------------
# Die, rows and tracks
# ---------------------------------------------------------------------
set core_right [expr {$core_margin + $core_width}]
set core_top   [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

write_db  $layout/1_floorplan.odb
write_def $layout/1_floorplan.def
