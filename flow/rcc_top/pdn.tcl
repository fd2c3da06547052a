source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/rcc_top/setup.tcl

load_stage

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 come up to M5 straps. M6 and M7 straps run over the whole die, and the M8 and M9 mesh
# is the only supply above them. The V6 and V8 arrays get a cut pitch, since the default ones break spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.168 -pitch 10.8 -offset 1.335
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# M5 straps cross each SRAM's M4 supply stripes and meet the M6 straps above. At a 2.16 um pitch the state
# RAMs' own connection added 7 mV to the drop at their pins, and the top read 2.4% on VDD and 2.7% on VSS
# against 2%, so the straps over the SRAMs are twice as dense. Denser core M5 straps as well took the drop
# only to 2.1% and 2.4% and crowded the lane's routing, so the M8 and M9 mesh is twice as dense instead,
# which halves the way from the feed and takes no signal track.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_32x46} -halo {0.25 0.25 0.25 0.25}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.168 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# The M6 straps land on each partition's M5 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rcc_plane
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

check_supplies
save_stage
