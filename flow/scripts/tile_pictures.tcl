# Tile pictures

set platform $::env(PLATFORM_DIR)
set pictures $::env(TILE_PICTURES)
file mkdir $pictures
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
read_lef $::env(TILE_SLICE_LEF)
read_def $::env(TILE_DEF)

# Give the area, since the offscreen view has none of its own
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

# Draw the layout without the power straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -resolution 0.2 $pictures/$::env(TILE_IMAGE).png
puts "tile_pictures: wrote $pictures/$::env(TILE_IMAGE).png"
