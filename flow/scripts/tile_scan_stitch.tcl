# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set bin_width 10.0

# Order flops along the spine in columns, up one column and down the next
proc serpentine {insts bin_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $bin_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "tile_scan_stitch: no port $name" }
  return [$bterm getNet]
}

# Wire one chain from its scan input through the flops to its scan output
proc stitch {block db chain flops} {
  # Keep a synchronizer's first stage off the chain's end, where the
  # scan output would sample a metastable flop.
  set last [lindex $flops end]
  if {[string match *_sync.stage1* [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive the scan output from the last flop through a buffer, in place of the tie
  set output [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "tile_scan_stitch: chain $chain has [llength $flops] flops"
}

# Trace a clock net back through gates and buffers to its port
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "tile_scan_stitch: [$net getName] has no driver" }
    set gate_clock [$driver findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
    }
    if {[llength $inputs] != 1} { error "tile_scan_stitch: cannot trace the clock through [$driver getName]" }
    set net [lindex $inputs 0]
  }
}

# Collect the flops of each clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq "core_clk"} {
    lappend core_flops $inst
  } elseif {$port eq "fabric_clk"} {
    lappend fabric_flops $inst
  } else {
    error "tile_scan_stitch: [$inst getName] is clocked from $port"
  }
}
puts "tile_scan_stitch: [llength $core_flops] core_clk flops, [llength $fabric_flops] fabric_clk flops"

# Cut the core_clk order into chains 32 to 38, and put fabric_clk on chain 39
set ordered [serpentine $core_flops $bin_width]
set count [llength $ordered]
for {set part 0} {$part < 7} {incr part} {
  set first [expr {$part * $count / 7}]
  set next [expr {($part + 1) * $count / 7}]
  stitch $block $db [expr {32 + $part}] [lrange $ordered $first [expr {$next - 1}]]
}
stitch $block $db 39 [serpentine $fabric_flops $bin_width]
