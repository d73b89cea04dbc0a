# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the nine memories by role
set roles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_cuckoo.*u_way([01])_bank([01])} $name -> way bank]} {
    dict set roles cuckoo$way$bank $inst
  } elseif {[regexp {u_filter_bank([0-3])} $name -> bank]} {
    dict set roles filter$bank $inst
  } elseif {[regexp {u_sketch_bank} $name]} {
    dict set roles sketch $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the slice floorplan."
  }
}
if {[dict size $roles] != 9} {
  utl::error FLW 902 "Found [dict size $roles] of the nine slice memories: [dict keys $roles]."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Raise a macro by less than a track, so that its M4 pins lie on M4 tracks.
# The router finds no access to a pin between tracks.
proc on_pin_tracks {inst y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M4]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set pin_y ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin_y eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set y_dbu [expr {round($y * $dbu)}]
  set off [expr {($y_dbu + $pin_y - $origin) % $step}]
  if {$off != 0} {
    set y_dbu [expr {$y_dbu + $step - $off}]
  }
  expr {$y_dbu / double($dbu)}
}

# Place exactly where asked, since a snapped macro would leave the core edge
proc put_macro {inst x y orientation} {
  set y [on_pin_tracks $inst $y]
  puts "slice_macros: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# The pins lie on the west edge of both masters, so the west columns are mirrored
# to face the logic and the east column stays upright.

# Centre the filter columns on the west edge, leaving rows above and below
# them where the channels' wires turn east and the outer column's M5 straps
# meet the rails. Banks 0 and 1 stand in the outer column, flush with the
# core edge, and banks 2 and 3 in the second.
lassign [macro_size [dict get $roles filter0]] file_width file_height
set file_gap 1.08
set access_channel 10.0
set column_height [expr {2 * $file_height + $file_gap}]
set column_bottom [expr {$core_bottom + (($core_top - $core_bottom - $column_height) / 2)}]
set column_bottom [expr {$core_bottom + 0.27 * round(($column_bottom - $core_bottom) / 0.27)}]
set upper_y [expr {$column_bottom + $file_height + $file_gap}]
set outer_x $core_left
set second_x [expr {$outer_x + $file_width + $access_channel}]
put_macro [dict get $roles filter0] $outer_x $upper_y MY
put_macro [dict get $roles filter1] $outer_x $column_bottom MY
put_macro [dict get $roles filter2] $second_x $upper_y MY
put_macro [dict get $roles filter3] $second_x $column_bottom MY

# Put the sketch nearest the logic, centred on the filter columns, so that
# the second column's wires pass it above and below
set sketch_x [expr {$second_x + $file_width + $access_channel}]
set sketch_y [expr {$column_bottom + ($column_height - $file_height) / 2}]
set sketch_y [expr {$core_bottom + 0.27 * round(($sketch_y - $core_bottom) / 0.27)}]
put_macro [dict get $roles sketch] $sketch_x $sketch_y MY

# Stack the cuckoo banks on the east edge, from the bottom
lassign [macro_size [dict get $roles cuckoo00]] bank_width bank_height
set bank_gap 1.08
set east_x [expr {$core_right - $bank_width}]
set y $core_bottom
foreach role {cuckoo11 cuckoo10 cuckoo01 cuckoo00} {
  put_macro [dict get $roles $role] $east_x $y R0
  set y [expr {$y + $bank_height + $bank_gap}]
}
