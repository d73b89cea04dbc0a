# Tile floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(TILE_CHANNEL)

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcp_slice"} {
    regexp {u_slice(\d+)$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "tile_floorplan: found [dict size $slices] slices, expected 8"
}
set master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set spine [expr {$core_top - $core_y - 2 * $slice_height}]
puts "tile_floorplan: slice $slice_width x $slice_height um, channel $channel um, spine [format %.2f $spine] um"

# Place the rows of four
# The north row is mirrored about the x axis, so that both rows face the spine with their pins.
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {$core_x + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    set y [expr {$core_top - $slice_height}]
    set orientation MX
  } else {
    set y $core_y
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "tile_floorplan: [$inst getName] at ($x, $y) $orientation"
}

# Swap in the scan flops
source [file join [file dirname [info script]] tile_scan_swap.tcl]
