source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/rcc_plane/setup.tcl

load_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# M1 and M2 follow the rows and come up to M5 straps through stacked vias. The M5 straps are the supply pins
# that the top lands on. M3 straps under the M5 straps are left out, because a via array along two parallel
# straps draws one long M4 shape, which breaks the M4 width rule.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.168 -pitch 5.4 -offset 1.335
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_supplies
save_stage
