# Slice clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# The tree builder gives macro clock pins a tree of their own, which clocks the
# memories apart from the registers. Take them off the clock net here, and the
# post-tree step hangs them on the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "slice_pre_cts: [llength $::memory_clock_pins] memory clock pins off the clock net"
