# Tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Find the spine's edges from the two rows of slices
set core [$block getCoreArea]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_bottom [ord::dbu_to_microns $spine_bottom]
set spine_top [ord::dbu_to_microns $spine_top]

# Key and code links at the middle of the north edge, over the north row
# Each link needs about 66 um of M7 at two tracks a pin, so the two stand side by side.
set_io_pin_constraint -pin_names {key_valid key_ready key_data[*]} -region top:[expr {$middle - 84}]-$middle
set_io_pin_constraint -pin_names {code_valid code_ready code_data[*]} -region top:$middle-[expr {$middle + 84}]

# Pass-through bus on the spine's west and east ends
set_io_pin_constraint -pin_names {pt_in_valid pt_in_data[*]} -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names {pt_out_valid pt_out_data[*]} -region right:$spine_bottom-$spine_top

# AHB-Lite, clocks, resets and scan at the middle of the south edge
set south_pins {ahb_* core_clk core_rst_n fabric_clk fabric_rst_n scan_en scan_in[*] scan_out[*]}
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 60}]-[expr {$middle + 60}]
puts [format "tile_pins: pass-through pins from %.2f to %.2f um, links at %.2f um" $spine_bottom $spine_top $middle]
