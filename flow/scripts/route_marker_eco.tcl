# Router marker repair

# A marker left at a macro pin comes from a driver placed far from it, whose
# wire must then reach the pin along the macro's edge. Each such driver moves
# in front of its pin. Every marked net is routed again, with the options of
# the flow's own detailed route.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# Read the nets and places of the markers
set marked {}
if {[file exists $report]} {
  set stream [open $report]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [regexp -all -inline {net:[^ ]+} $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      foreach net $nets {
        set name [string range $net 4 end]
        if {$name ni {VDD VSS} && ![dict exists $marked $name]} {
          dict set marked $name [list $x $y]
        }
      }
    }
  }
  close $stream
}
puts "route_marker_eco: [dict size $marked] nets with markers"
if {[dict size $marked] == 0} {
  return
}

# Move each driver in front of the macro pin next to its marker
global_route -start_incremental
set moved {}
set rerouted {}
dict for {name place} $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 912 "Marker names net $name, which is not in the design."
  }
  lappend rerouted $net
  lassign $place x y
  set driver ""
  set pin ""
  set best 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set distance [expr {abs([ord::dbu_to_microns [$box xMin]] - $x) + abs([ord::dbu_to_microns [$box yMin]] - $y)}]
      if {$pin eq "" || $distance < $best} {
        set pin $iterm
        set best $distance
      }
    }
  }
  if {$driver eq "" || $pin eq "" || [[$driver getMaster] isBlock] || $best > 5.0} {
    puts "route_marker_eco: $name has no movable driver at a macro pin beside its marker, routed again as it is"
    continue
  }

  # Step out of the macro across the edge that its pin lies on
  set macro [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu 1.0]
  set edges [list \
    [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $pin_y] \
    [list [expr {[$macro xMax] - $pin_x}] [expr {[$macro xMax] + $step}] $pin_y] \
    [list [expr {$pin_y - [$macro yMin]}] $pin_x [expr {[$macro yMin] - $step}]] \
    [list [expr {[$macro yMax] - $pin_y}] $pin_x [expr {[$macro yMax] + $step}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] gap target_x target_y
  puts "route_marker_eco: $name, driver [$driver getName] from [$driver getLocation] to the pin [[$pin getMTerm] getName] of [[$pin getInst] getName]"
  $driver setLocation $target_x $target_y
  lappend moved $driver
}
detailed_placement
check_placement

# Route the marked nets and the moved drivers' nets again
foreach driver $moved {
  puts "route_marker_eco: [$driver getName] placed at [$driver getLocation]"
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
}
foreach net [lsort -unique $rerouted] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
if {[info exists ::all_args]} {
  detailed_route {*}$::all_args
} else {
  detailed_route -output_drc $report -verbose 1
}
