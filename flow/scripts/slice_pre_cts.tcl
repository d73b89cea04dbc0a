# Slice clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the memories' clock gates off the clock net
# Each memory clock pin is driven by a clock gate of its own. The tree builder
# would clock the gates apart from the registers, so the post-tree step hangs
# each gate on the register tree beside its memory.
set ::memory_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 912 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
    }
    set clock_pin [$gate findITerm CLK]
    set root [$clock_pin getNet]
    if {$root eq "NULL"} {
      utl::error FLW 913 "Clock gate [$gate getName] has no clock."
    }
    lappend ::memory_clock_gates [list $clock_pin [$root getName] $iterm]
    $clock_pin disconnect
  }
}
puts "slice_pre_cts: [llength $::memory_clock_gates] memory clock gates off the clock net"
