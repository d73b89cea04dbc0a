# Slice power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps up to M5, whose straps are the pins that the top joins
# The straps stand 2.7 um apart. At 5.4 um, a strap could fall on a memory's
# halo, where no rail runs under it, and the rails that begin beside the
# memory then reached their next strap 5 um away (1.03% drop on VSS).
define_pdn_grid -name slice -voltage_domains CORE -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# Join the memories' M4 rails to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}
