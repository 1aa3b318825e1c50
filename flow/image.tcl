# =====================================================================
# image.tcl : picture of the placed layout
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
read_def $layout/6_place.def

set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M8 Layers/M9}
set options [concat {*}[lmap name $hidden { list -display_option [list $name false] }]]
save_image -resolution 0.25 {*}$options $layout/layout_placed.png
