# FLOORPLAN
# The die is sized from area at one wide by three tall, which makes it taller than the partition column.
# Placement repair adds about a fifth to the top's cell area, mostly buffers for slew and timing on the long
# nets of the tall die. The outline counts half of that, so the placed top lands inside its planned share.
set top_utilization 0.52
set placement_growth 0.10
set top_aspect 3.0
set north_share 0.5
set axi_strip 10.8
set scan_strip 4.32
set core_margin 0.54
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PARTITIONS AND BANKS
set port_strip 4.32
set partition_channel 8.0
set skid_lane 8.64
set east_lane 4.32
set ram_hold_room 2.16
set bank_fenced_units {u_update u_post}

# PINS
# Each plane's pins face its own partition; the completion port and core clock sit at mid-height on the east edge.
proc place_level_pins {} {
  set sides {}
  foreach inst [instances_of_master rcc_plane] {
    regexp {([0-9]+)$} [$inst getName] -> plane
    set box [$inst getBBox]
    lappend sides left:[microns [$box yMin]]-[microns [$box yMax]] plane_*$plane
  }
  set die [[block] getDieArea]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  lappend sides right:[expr {$middle - 45}]-[expr {$middle + 45}] {core_clk cpl_* evt_*}
  lappend sides top:* {cfg_clk_out core_rst_n s_axi_*}
  lappend sides bottom:* {scan_* test_mode}
  place_pins_by_side $sides
}

# ROUTING
# M6 and M7 pass over the partitions; M8 and M9 carry only the supply mesh.
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# SCAN
# The configuration clock divider is not scanned, so the core reset alone sets its phase.
set scan_enable scan_en
set scan_exclude {u_cfg_clock.*}
set scan_chains {
  u_cfg_clock.* {40 41}
  core_clk {42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71}
}
set scan_chain_limit 500
set scan_port_edge bottom
# Chains run in bands across the width, out from the east side and back. Strips up the height would jump
# from the south strip to the north strip over the partition column.
set scan_walk_edge right
