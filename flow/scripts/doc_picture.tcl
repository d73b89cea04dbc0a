# Small layout picture for the documents

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
foreach library $::env(PICTURE_LEFS) {
  read_lef $library
}
read_def $::env(DEF_FILE)

# Draw the layout without the power straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Give the area, since the offscreen view has none of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(IMAGE_FILE)
puts "doc_picture: wrote $::env(IMAGE_FILE)"
