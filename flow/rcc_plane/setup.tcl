# FLOORPLAN
# The outline is fixed at RTL freeze.
set die_width 59.184
set die_height 69.120
set core_margin 0.54
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
# The plane link enters on the west edge, and the core side leaves on the east edge towards the banks.
proc place_level_pins {} {
  place_pins_by_side {
    left:*  {plane_*}
    right:* {core_* ring_* upd_* stat_* scan_* test_mode}
  }
}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5

# PLACEMENT
set place_density 0.70

# SCAN
# Chains per clock root, as the scan_in and scan_out bits that they use.
set scan_enable scan_en
set scan_exclude {}
set scan_chains {
  plane_clk {0 1 2 3 4}
  core_clk  {5 6 7 8 9}
}
set scan_chain_limit 500
set scan_port_edge right
set scan_walk_edge right

# REPAIR
set hold_margin 10

# SHIFT ENABLE
# The tree from the scan_en pin to every load takes 600 ps of the shift cycle, and the top's tree the rest.
set scan_enable_max_delay 600

# ROUTING
set route_adjustment 0.25

# FILL
set filler_flavours {R L SL}
