# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The rails and straps would hide the cells, so the metal is left out and the cells show by their outlines.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Cells are too small to draw at this scale, so their density is shown as a heat map.
gui::set_display_controls "Heat Maps/Placement Density" visible true

# PICTURE
# The whole die is named as the area, since the offscreen window has no size of its own.
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set area [list 0 0 [expr {[$die xMax] / $microns}] [expr {[$die yMax] / $microns}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
