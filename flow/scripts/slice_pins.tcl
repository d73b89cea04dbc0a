# Slice pins

# Keep every pin on the north edge, over the logic between the macro columns,
# so that the mirrored north row of the tile faces the spine too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left {}
set right {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle < ([[$block getDieArea] xMax] / 2)} {
    lappend left [$box xMax]
  } else {
    lappend right [$box xMin]
  }
}
set span_begin [expr {[tcl::mathfunc::max {*}$left] / double($dbu) + 2.0}]
set span_end [expr {[tcl::mathfunc::min {*}$right] / double($dbu) - 2.0}]

set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}
puts "slice_pins: [llength $names] pins on top:[format %.2f $span_begin]-[format %.2f $span_end]"
set_io_pin_constraint -pin_names $names -region top:$span_begin-$span_end
