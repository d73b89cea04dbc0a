# Scan flop swap

# Each plain flop takes the scan flop of the same drive and threshold voltage.
# SDFHx* has QN only, like DFFHQNx*, so the data keeps its polarity.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "The slice has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set master_name [$master getName]
  if {[string match ICG* $master_name] || [string match SDF* $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
    lappend left "[$inst getName] ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No SDFHx${drive}_ASAP7_75t_$flavor in the libraries."
  }

  # Rebuild the flop under its own name, since odb swaps only masters with
  # the same pins
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
if {[llength $left]} {
  utl::error FLW 913 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
puts "scan_swap: $swapped flops swapped to scan flops"
