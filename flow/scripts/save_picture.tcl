# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# Show cells, macros and pins without the power straps
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Give the area, since the offscreen view has none of its own
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image -area $area -resolution 0.05 $::env(IMAGE_FILE)
puts "save_picture: wrote $::env(IMAGE_FILE)"
