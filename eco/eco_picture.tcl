# Picture of the patched cells

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $library
}
read_lef $::env(ECO_SLICE_LEF)
read_def $::env(ECO_DEF)

# Find the cells that the start does not have
set start [dict create]
set stream [open $::env(ECO_START_CELLS)]
while {[gets $stream line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $stream
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] && ![string match FILLER_* $name]} {
    lappend added $inst
  }
}

# Frame the new cells, with a margin
set xs {}
set ys {}
foreach inst $added {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 10]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { ord::dbu_to_microns $value }]

# Draw the cells without their wires, the new cells highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
save_image -area $area -resolution 0.3 $::env(ECO_IMAGE)
puts "eco_picture: [llength $added] new cells in [format {%.1f x %.1f um} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]], wrote $::env(ECO_IMAGE)"
