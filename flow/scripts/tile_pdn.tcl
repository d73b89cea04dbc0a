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
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts above M6, whose default arrays break the via spacing rules.
# On the stacks from M5 the pitch goes on M6 and M7 only, because a cut pitch
# for the whole stack leaves no room for a via on the 0.12 um M5 straps.
add_pdn_connect -grid top -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice brings its grid up to M5 straps, which the mesh joins from M8.
define_pdn_grid -name slice -macro -cells dcp_slice -voltage_domains CORE -halo 0
add_pdn_connect -grid slice -layers {M5 M8} -split_cuts {M6 0.078 M7 0.078}

