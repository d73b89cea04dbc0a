# Slice timing after the clock tree

# Find the nets of the register tree that drive sinks with the root's polarity
proc clock_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the register tree's leaves
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::memory_clock_gates {
  set root [$block findNet [lindex $entry 1]]
}
set leaves [clock_leaves $root]

set ::memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

# Hang each memory's clock gate on the parent of the nearest register leaf
# A gate on the leaf itself would load the leaf enough to clock its registers
# about 45 ps late, outside the port registers' window.
foreach entry $::memory_clock_gates {
  lassign $entry clock_pin root_name memory_pin
  set gate [$clock_pin getInst]
  set name "[[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"
  lassign [pin_centre $memory_pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 911 "No register clock leaf found for $name."
  }
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  $clock_pin connect $parent

  # Size the gate up to drive the memory's clock pin
  # The wrapper's one-strength gate clocked a memory 80 to 160 ps after the
  # registers at SS, against its 25 fF pin, and a four-strength one up to
  # 56 ps after them, which the top's tree then had to wait for.
  $gate swapMaster $::memory_gate_master

  # Start the gate beside the memory's pin, on the logic side of the halo
  set memory [$memory_pin getInst]
  set box [$memory getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $gate setLocation [expr {$x + $side * 3 * $dbu}] $y
  $gate setPlacementStatus PLACED
  puts "slice_post_cts: $name through [$gate getName] from [$parent getName], beside [$best getName]"
}
global_connect

# Read the constraints again, so that the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
