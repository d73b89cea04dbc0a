# Spine wiring after global route

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set build $::env(TILE_BUILD)

# Find the spine between the two rows of slices
set core [$block getCoreArea]
set south_top [$core yMin]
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
set spine_height [ord::dbu_to_microns [expr {$north_bottom - $south_top}]]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Cut the spine upright beside the centre, at the quarters and near the ends
set cuts {}
foreach offset {-180 -120 -60 60 120 180} {
  lappend cuts [expr {$middle + [ord::microns_to_dbu $offset]}]
}

# Count the guides of horizontal layers that cross each cut inside the spine
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} continue
    set box [$guide getBox]
    if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} continue
    foreach cut $cuts {
      if {[$box xMin] < $cut && [$box xMax] > $cut} {
        dict incr crossing "$cut [$layer getName]"
      }
    }
  }
}

# Compare each cut with the tracks that the spine holds
set report [open $build/spine_cut.rpt w]
puts $report [format "%-10s %-6s %8s %8s %6s" cut_um layer wires tracks use]
foreach cut $cuts {
  set wires_total 0
  set tracks_total 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set tracks [expr {int($spine_height / [ord::dbu_to_microns [$layer getPitchY]])}]
    set wires 0
    if {[dict exists $crossing "$cut $layer_name"]} { set wires [dict get $crossing "$cut $layer_name"] }
    incr wires_total $wires
    incr tracks_total $tracks
    puts $report [format "%-10.1f %-6s %8d %8d %5.0f%%" [ord::dbu_to_microns $cut] $layer_name $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
  set line [format "%-10.1f %-6s %8d %8d %5.0f%%" [ord::dbu_to_microns $cut] all $wires_total $tracks_total [expr {100.0 * $wires_total / $tracks_total}]]
  puts $report $line
  puts "tile_spine_cut: $line"
}
close $report

# Map the horizontal routing demand in bins of ten rows
# Each guide adds the share of a bin's width that it covers, so that a bin's
# demand counts wires across it, against the tracks of M2, M4 and M6.
set bin [ord::microns_to_dbu 2.7]
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set rows [expr {([$die yMax] + $bin - 1) / $bin}]
set demand {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
    set box [$guide getBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
      set left [expr {max([$box xMin], $column * $bin)}]
      set right [expr {min([$box xMax], ($column + 1) * $bin)}]
      set key "$column $row"
      set wires [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}]
      dict set demand $key [expr {$wires + double($right - $left) / $bin}]
    }
  }
}
set tracks 0.0
foreach layer_name {M2 M4 M6} {
  set tracks [expr {$tracks + double($bin) / [[$tech findLayer $layer_name] getPitchY]}]
}
set map [open $build/congestion.csv w]
puts $map "x_um,y_um,use_pct"
set hot 0
dict for {key wires} $demand {
  lassign $key column row
  set use [expr {100.0 * $wires / $tracks}]
  if {$use > 90.0} { incr hot }
  puts $map [format "%.2f,%.2f,%.1f" [ord::dbu_to_microns [expr {$column * $bin}]] [ord::dbu_to_microns [expr {$row * $bin}]] $use]
}
close $map
puts "tile_spine_cut: $hot bins of 2.7 um over 90% of their horizontal tracks, of [dict size $demand] with wires"

# Write the routed guides and the layout for the pictures
write_guides $build/grt.guide
write_def $build/grt.def
puts "tile_spine_cut: wrote $build/spine_cut.rpt and $build/grt.def"
