# =====================================================================
# image.tcl : picture of the placed or routed layout
# =====================================================================

source flow/settings.tcl
set layout $::env(LAYOUT_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach cell $sram_cells { read_lef $platform/lef/$cell.lef }
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_place"}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$layout/layout_placed.png"}]
read_def $layout/$stage.def

set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M8 Layers/M9}
set options [concat {*}[lmap name $hidden { list -display_option [list $name false] }]]
save_image -resolution 0.25 {*}$options $image
