# Slice clock tree preparation

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Size up each memory's clock gate before the tree is built
# Each memory clock pin must have a gate of its own, whose one-strength cell
# would take 168 ps into the memory's 25 fF pin at SS. With the gates on the
# clock net the tree builder balances the memory pins behind them with the
# registers. A memory pin straight on the clock net would get a tree of its
# own, which clocks it apart from the registers.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gates {}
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
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [lsearch $gates $gate] >= 0} {
      utl::error FLW 912 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own."
    }
    lappend gates $gate
    $gate swapMaster $gate_master
  }
}
puts "slice_pre_cts: [llength $gates] memory clock gates sized to [$gate_master getName]"
