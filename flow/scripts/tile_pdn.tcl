# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells and the top mesh
# The cells' rails reach the mesh through upright M5 straps, since M2 and M8
# run the same way. M6 and M7 carry no straps, as they hold the top's signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Bump columns on M9
# The bumps stand on a 50 um grid from (22, 23.5) um of the die, VDD in the
# even columns and VSS in the odd ones. Each column gets three straps of its
# own net under its 16 um pads, so each rail's straps repeat every 100 um,
# and M8 carries the current across to them. The offset gives a strap's
# centre, and straps 2.4 um apart were dropped, so they stand 4.8 um apart.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
foreach {net first} {VDD 22.0 VSS 72.0} {
  foreach shift {-4.8 0.0 4.8} {
    set offset [expr {$first + $shift - $core_x}]
    add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 100.0 -offset $offset -nets $net
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts above M6, whose default arrays break the via spacing rules.
# On the stacks from M5 the cuts are split on M6 and M7 only, because a cut
# pitch for the whole stack leaves no room for a via on the 0.12 um M5
# straps. At a split pitch of 0.078 um the metal pieces of the cuts stand
# 8 nm apart, which the router's checker finds 620,000 times; at 0.16 um
# it finds none.
add_pdn_connect -grid top -layers {M5 M8} -split_cuts {M6 0.16 M7 0.16}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice brings its grid up to M5 straps, which the mesh joins from M8.
# The spine's M5 straps stop 0.9 um short of the slices' pin edges, where a
# strap left the pins beside it reachable only on M6 and the router shorted
# two of them. They still cross the last rail of the spine's rows.
define_pdn_grid -name slice -macro -cells dcp_slice -voltage_domains CORE -halo {0 0.9 0 0.9}
add_pdn_connect -grid slice -layers {M5 M8} -split_cuts {M6 0.16 M7 0.16}

