# Tie cells by load

# Give each macro one tie cell for all its constant pins (the register files'
# write masks), and each other load a tie of its own, placed beside it. The
# flow's own repair would give every macro pin its own tie.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set added 0
foreach tie $ties {
  set output [lindex [lmap iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
  }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} continue

  # Group the loads by instance
  set groups {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    dict lappend groups [[$iterm getInst] getName] $iterm
  }

  # Keep the first group and the ports on the old tie
  set count 0
  dict for {load iterms} $groups {
    if {[incr count] == 1} continue
    set name "[$tie getName]_$count"
    set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr added
  }
}
puts "macro_ties: [llength $ties] tie cells, $added added"
