# Flat timing across the hierarchy

set check flat_timing
source [file join [file dirname [info script]] timing_session.tcl]
set failures 0

proc worst {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

proc verdict {check_name where found} {
  if {$found eq ""} {
    puts "$::check: FAIL  $::level $::corner $check_name $where: no timed path"
    incr ::failures
    return
  }
  lassign $found slack from to
  set ok [expr {$slack >= 0}]
  puts [format "%s: %s  %s %s %s %s: %+.1f ps (at least 0), %s to %s" $::check [expr {$ok ? "PASS" : "FAIL"}] \
    $::level $::corner $check_name $where $slack $from $to]
  if {!$ok} {
    incr ::failures
  }
}

# Find loaded drivers without parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
set partial 0
set section ""
foreach line [split $report \n] {
  if {[regexp {Found (\d+) unannotated} $line]} {
    set section none
  } elseif {[regexp {Found (\d+) partially} $line -> partial]} {
    set section partial
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set others [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set others [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
      puts "$check: FAIL  $level $corner: cannot read the annotation line '$name'"
      exit 1
    }
    if {$others > 0} {
      lappend missing $name
    }
  }
}
if {$section ne "partial"} {
  puts "$check: FAIL  $level $corner: cannot read report_parasitic_annotation"
  exit 1
}
set ok [expr {[llength $missing] == 0}]
puts "$check: [expr {$ok ? "PASS" : "FAIL"}]  $level $corner loaded drivers without parasitics: [llength $missing] (0) [lrange $missing 0 4]"
if {!$ok} {
  incr failures
}
if {$partial > 0} {
  puts "$check: note: $partial drivers have parasitics in part, the nets that cross a block's edge"
}

# Group the registers by block copy
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set boundary {}
foreach instance $instances {
  set starts($instance) {}
  set ends($instance) {}
  foreach pin $clock_pins {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend starts($instance) $pin
    }
  }
  foreach pin $data_pins {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend ends($instance) $pin
    }
  }
  lappend boundary {*}[get_pins $instance/*]
}

# Judge setup and hold over all, inside the copies and across their edges
foreach {side check_name} {max setup min hold} {
  verdict $check_name "over all" [worst $side]
  if {[llength $instances] == 0} continue
  set inside {}
  foreach instance $instances {
    set found [worst $side -from $starts($instance) -to $ends($instance)]
    if {$found ne "" && ($inside eq "" || [lindex $found 0] < [lindex $inside 0])} {
      set inside $found
    }
  }
  verdict $check_name "inside the ${block}s" $inside
  verdict $check_name "across the $block boundary" [worst $side -through $boundary]
}

if {$failures} {
  puts "$check: FAIL  $level $corner, $failures findings"
  exit 1
}
puts "$check: PASS  $level $corner"
