# Spine regions

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the spine as the rows between the two rows of slices
set south_top 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set spine_bottom $core_top
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
    set spine_bottom [expr {min($spine_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set spine_top [expr {max($spine_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_height [expr {$spine_top - $spine_bottom}]
puts [format "tile_regions: spine rows from %.2f to %.2f um" $spine_bottom $spine_top]

# Sort the spine's cells into groups by the module in their name
# Registers keep their module path, so they anchor the groups, and the
# logic between them follows in placement.
proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set members {}
set areas {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [cell_area $inst]
  set total_area [expr {$total_area + $area}]
  set name [$inst getName]
  if {![regexp {^u_(pt_stage[12]|port\d)\.} $name -> group]} continue
  dict lappend members $group $inst
  set group_area [expr {[dict exists $areas $group] ? [dict get $areas $group] : 0.0}]
  dict set areas $group [expr {$group_area + $area}]
}
set grouped_area [tcl::mathop::+ {*}[dict values $areas]]

# Fence a group into a box
# The placer keeps every other cell out of a region too, so only the small
# stages at the spine's edges get one.
proc make_region {block name x0 y0 x1 y1 insts} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts [format "tile_regions: %-12s %4d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] $x0 $y0 $x1 $y1]
}

# Pass-through stages against the west and east pins
# Each stage is sized for half density, as its 513 wires fan in from one edge.
# A strip between the pins and the fence stays free for the port and hold
# buffers, which join no group and so cannot enter the fence. The input side
# needs about 40 ps of hold delay on each of its 513 wires at FF, because the
# clock's 5% derate on about 290 ps of latency has no common path to credit
# against an input delay, so the strip holds a port buffer and two or three
# delay cells a wire.
set stage_density 0.5
set buffer_strip 8.64
set stage_width [expr {max(4.0, [dict get $areas pt_stage1] / ($spine_height * $stage_density))}]
set west [expr {$core_x + $buffer_strip}]
make_region $block pt_stage1 $west $spine_bottom [expr {$west + $stage_width}] $spine_top [dict get $members pt_stage1]
set stage_width [expr {max(4.0, [dict get $areas pt_stage2] / ($spine_height * $stage_density))}]
set east [expr {$core_right - $buffer_strip}]
make_region $block pt_stage2 [expr {$east - $stage_width}] $spine_bottom $east $spine_top [dict get $members pt_stage2]

# Slice port stages in front of each slice's pins
foreach index {0 1 2 3 4 5 6 7} {
  set slice [$block findInst u_slice$index]
  set box [$slice getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set depth [expr {max(2.16, [dict get $areas port$index] / (($x1 - $x0) * $stage_density))}]
  if {$index < 4} {
    make_region $block port$index $x0 [expr {$spine_top - $depth}] $x1 $spine_top [dict get $members port$index]
  } else {
    make_region $block port$index $x0 $spine_bottom $x1 [expr {$spine_bottom + $depth}] [dict get $members port$index]
  }
}

# Leave the rest free
# The distributor, queues, merge, statistics and registers are most of the
# spine's cells, so a fence for them would leave no room outside. They are
# placed by their connections to the link pins and to the port stages.
puts [format "tile_regions: %.0f um2 of cells in the spine, %.0f um2 of it fenced" $total_area $grouped_area]
