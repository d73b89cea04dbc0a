# Slice floorplan and scan check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

proc box_area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
        || [string match TAPCELL* [$master getName]]}
}

# Utilization of the synthesized netlist and of the placement
set core_area [box_area $core]
set synth_area 0.0
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
}
close $netlist
set floorplan_utilization [expr {$synth_area / $core_area}]
verdict [expr {abs($floorplan_utilization - 0.52) <= 0.015}] \
  "synthesized cells and macros fill [format %.1f [expr {100 * $floorplan_utilization}]]% of the core (52 +- 1.5)"

set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} continue
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
}
set placed_utilization [expr {$placed_area / $core_area}]
verdict [expr {$placed_utilization <= 0.65}] \
  "placed cells and macros fill [format %.1f [expr {100 * $placed_utilization}]]% of the core (at most 65)"

# Macros: nine, fixed, inside the core, apart from each other
verdict [expr {[llength $macros] == 9}] "[llength $macros] macros (9)"
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getName] fixed inside the core"
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
    set near [$other getBBox]
    set apart [expr {[$box xMax] <= [$near xMin] || [$near xMax] <= [$box xMin]
                     || [$box yMax] <= [$near yMin] || [$near yMax] <= [$box yMin]}]
    if {!$apart} {
      verdict 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Macros: side columns, flush with the core edge, pins facing the logic
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge {}
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_x $x
    }
  }
  set pins_at [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set macro_middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$macro_middle < $middle} {
    verdict [expr {$pins_at > $macro_middle}] "[$inst getName] ([$inst getOrient]) has its pins on its east edge"
    lappend west_edge [$box xMin]
  } else {
    verdict [expr {$pins_at < $macro_middle}] "[$inst getName] ([$inst getOrient]) has its pins on its west edge"
    verdict [expr {[$box xMax] == [$core xMax]}] "[$inst getName] is flush with the east core edge"
  }
}
set outer [llength [lsearch -all -exact $west_edge [$core xMin]]]
verdict [expr {$outer >= 2}] "$outer west macros flush with the west core edge"

# Keep-outs: no logic cell within the rows' halo of a macro
set halo [expr {int(($::env(MACRO_ROWS_HALO_X) - 0.05) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_ROWS_HALO_X) um of a macro"

# Pins: every signal pin on the north edge, on an allowed layer
set max_layer [[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set off_north {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend off_north "[$bterm getName] on [$layer getName]"
      }
      if {$supply} {
        if {[$layer getName] ne "M5"} {
          lappend off_north "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$box yMax] != [$die yMax]} {
        lappend off_north "[$bterm getName] at y [microns [$box yMax]]"
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
verdict [expr {[llength $off_north] == 0}] \
  "$signal_pins signal pins on the north edge, supply pins on M5 [lrange $off_north 0 4]"

# Routing layers of the flow
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M5" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M5)"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "$high_wires power shapes above $::env(MAX_ROUTING_LAYER)"

# Scan chains: trace each from scan_in through buffers to scan_out
proc next_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set register_clock {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict lappend register_clock [string map {\\ {}} [get_full_name $register]] [get_name $clock]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set end_port "scan_out\[$chain\]"
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan_in"
    continue
  }
  set loads [next_loads [$start getNet]]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  while {[llength $loads] == 1 && [lindex $loads 0] ne "" && $length <= $scan_flops} {
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set ended [$load getName]
      break
    }
    incr length
    set last $load
    set name [string map {\\ {}} [$load getName]]
    if {[dict exists $register_clock $name]} {
      foreach clock [dict get $register_clock $name] {
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      }
    }
    set loads [next_loads [[$load findITerm QN] getNet]]
  }
  verdict [expr {$ended eq $end_port}] "chain $chain: $length flops from scan_in\[$chain\] to [expr {$ended eq {} ? {no port} : $ended}]"
  verdict [expr {[llength $clocks] == 1}] "chain $chain: clocks {$clocks}"
  if {$last ne ""} {
    verdict [expr {![regexp {sync.*stage1} [$last getName]]}] "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {[llength $lengths] == 4 && $spread <= 1}] "4 chains balanced, lengths $lengths"
}

# Supplies and constraints
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  verdict $connected "supply $net connected"
}
set setup_file $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $setup_file
set stream [open $setup_file r]
set setup_lines [lsearch -all -inline -regexp [split [read $stream] "\n"] {\S}]
close $stream
verdict [expr {[llength $setup_lines] == 0}] "check_setup clean [lrange $setup_lines 0 3]"

set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan"

if {$failures} {
  puts "check_floorplan: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: PASS"
