# Slice tight-loop report

source $::env(SCRIPTS_DIR)/load.tcl

# Load the placed slice with estimated wires, or the routed one with its SPEF
if {[info exists ::env(LOOP_SPEF)]} {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(LOOP_SPEF)
} else {
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement
}

proc worst_to {label pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "loops: $label none"
    return
  }
  foreach path [find_timing_paths -corner slow -path_delay max -to $pins -group_path_count 1] {
    puts [format "loops: %-28s %7.1f ps  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Report the worst setup slack at SS into each loop and each memory gate
worst_to "cuckoo macro ce_in" {u_cuckoo.u_way*_bank*.u_macro/ce_in}
worst_to "cuckoo macro addr_in" {u_cuckoo.u_way*_bank*.u_macro/addr_in*}
worst_to "cuckoo gate ENA" {u_cuckoo.u_way*_bank*.u_gate.u_icg/ENA}
worst_to "engine victim capture" {u_cuckoo.u_engine.victim_*/D}
worst_to "engine entry regs" {u_cuckoo.u_engine.entry_*/D}
worst_to "engine state" {u_cuckoo.u_engine.state*/D}
worst_to "cuckoo search" {u_cuckoo.search_*/D}
worst_to "filter forwarding" {gen_filter*u_logic.newer_data*/D}
worst_to "filter below" {gen_filter*u_logic.below*/D}
worst_to "filter gate ENA" {u_filter_bank*.u_*_gate.u_icg/ENA}
worst_to "sketch gate ENA" {u_sketch_bank.u_*_gate.u_icg/ENA}
worst_to "filter macro ren" {u_filter_bank*.u_macro/ren_in}
puts "loops: setup WNS [format %.1f [worst_slack -max -corner slow]]"
