# Scan chain stitching

# Each chain takes one vertical strip of the core. It runs south in the west
# half of its strip and back north in the east half, so that both of its ends
# lie under the north pins. Every flop is on core_clk, which gives each chain
# one clock. The scan flops give QN only, so a chain inverts at every flop.
set block [ord::get_db_block]
set chain_count 4

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "The slice has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Gather the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 921 "Only $flop_count scan flops for $chain_count chains."
}
puts "scan_stitch: $flop_count scan flops into $chain_count chains"

# Order each strip as a loop from the north edge and back
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
  set order [lmap entry [concat $down $up] { lindex $entry 0 }]

  # A chain must not end on the first stage of a synchronizer
  set end [lindex $order end]
  if {[regexp {sync.*stage1} [$end getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $end]
  }
  lappend chains $order
}

# Wire each chain from scan_in to scan_out
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Hand the chain's end to scan_out, away from the tie that held it
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL"} {
    utl::error FLW 922 "The slice has no port scan_out\[$chain\]."
  }
  set old_net [$output getNet]
  $output disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[regexp {^TIE(HI|LO)} [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $output connect $previous
  puts "scan_stitch: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
