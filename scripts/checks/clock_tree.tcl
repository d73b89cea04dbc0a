# Clock tree of core_clk

set check clock_tree
source [file join [file dirname [info script]] timing_session.tcl]
set clock core_clk
set skew_budget 30.0
set failures 0

proc verdict {ok message} {
  puts "$::check: [expr {$ok ? "PASS" : "FAIL"}]  $::level $::corner $message"
  if {!$ok} {
    incr ::failures
  }
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list $mean $low $high
}

# Take each register's arrival midway between early and late
# The memories are reported apart, because their clock pins sit behind buffers
# of their own and are no leaves of the register tree.
set groups [dict create]
set memory_arrivals {}
set slews [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  set group $level
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} {
      set group $block
      break
    }
  }
  set slew [get_property $pin slew_max]
  if {![dict exists $slews $group] || $slew > [lindex [dict get $slews $group] 0]} {
    dict set slews $group [list $slew [get_full_name $pin]]
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    lappend memory_arrivals $arrival
    continue
  }
  dict lappend groups $group $arrival
}
if {![dict exists $groups $level] && ![dict exists $groups $block]} {
  puts "$check: FAIL  $level $corner: no register on $clock"
  exit 1
}

# Report the insertion delay of each group
set all {}
dict for {group arrivals} $groups {
  lassign [spread $arrivals] mean low high
  puts [format "%s: note: %s %s %s registers of %s, %d: insertion mean %.1f ps, %.1f to %.1f" \
    $check $level $corner $clock $group [llength $arrivals] $mean $low $high]
  lappend all {*}$arrivals
}
if {[llength $memory_arrivals]} {
  lassign [spread $memory_arrivals] mean low high
  puts [format "%s: note: %s %s %d memory clock pins: mean %.1f ps, %.1f to %.1f" \
    $check $level $corner [llength $memory_arrivals] $mean $low $high]
}

# Report the largest clock-pin slew of each level, memories included
# Sign-off judges clock-pin slew at the typical corner, so this corner's figure is reported only.
dict for {group entry} $slews {
  lassign $entry slew pin
  puts [format "%s: note: %s %s largest clock-pin slew in %s: %.1f ps at %s" $check $level $corner $group $slew $pin]
}

# Judge the skew over every register of the level
lassign [spread $all] mean low high
verdict [expr {$high - $low <= $skew_budget}] \
  [format "%s skew over %d registers: %.1f ps (at most %.0f)" $clock [llength $all] [expr {$high - $low}] $skew_budget]

# Judge the balance of the top's tree against the blocks' arrival
if {[llength $instances] == 0} {
  puts "$check: note: the specification sets no insertion delay for a level of its own, so it is reported only"
} elseif {[dict exists $groups $level] && [dict exists $groups $block]} {
  set gap [expr {[lindex [spread [dict get $groups $level]] 0] - [lindex [spread [dict get $groups $block]] 0]}]
  verdict [expr {abs($gap) <= $skew_budget}] \
    [format "%s insertion of the top's registers against the %ss: %+.1f ps (within %.0f)" $clock $block $gap $skew_budget]
} else {
  verdict 0 "$clock reaches the registers of one level only, so the balance cannot be judged"
}

if {$failures} {
  puts "$check: FAIL  $level $corner, $failures findings"
  exit 1
}
puts "$check: PASS  $level $corner"
