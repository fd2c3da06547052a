# FLOORPLAN
# The tree, port buffers and hold and timing repair add about a twelfth to the scan cell area,
# and the outline counts it, so the routed partition lands at its planned utilization.
set core_utilization 0.60
set placement_growth 0.09
set core_aspect [expr {76.0 / 66.0}]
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

# CLOCK TREE
# LVT buffers keep the insertion and its share of the derates low.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# REPAIR
set hold_margin 10

# ROUTING
set route_adjustment 0.25

# FILL
set filler_flavours {R L SL}
