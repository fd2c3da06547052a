# FLOORPLAN
# The die is sized from area at about one wide by three tall, which makes it taller than the partition column.
# Repair, the clock tree and hold buffers add about a third to the top's scan cell area, mostly buffers on the
# long nets of the tall die, and the outline counts all of it, so the routed top lands at its planned share.
# The die is a little wider than 1:3, because the lane beside the partitions carries the crossbar.
set top_utilization 0.52
set placement_growth 0.35
set top_aspect 2.85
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
# The crossbar's skids and the bank inputs sit in the lane between the partitions and the west RAM column,
# and every plane's bus runs down it to all four banks. At 8.64 um the lane overflowed in global routing.
set skid_lane 17.28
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

# CLOCK TREE
# The scheduled sinks get their planned offsets as pin latencies, which the tree builds as skew.
# The divider register is clocked early by about its own clock to output, the test mux and the
# configuration tree, so that the cfg_clk sinks meet the core_clk sinks. At 240 ps the cfg_clk sinks
# landed 45 ps before the mean core_clk sink (route-t6), so the offset is 195 ps.
set skew_schedule flow/rcc_top/skew_schedule.tsv
set divider_register u_cfg_clock.divider_q*
set divider_offset -195

proc read_skew_schedule {file} {
  set rows {}
  set handle [open $file]
  gets $handle header
  if {$header ne "sinks\tclock\toffset_ps"} {
    error "$file does not start with the header sinks, clock, offset_ps"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] sinks clock offset
    if {![string is double -strict $offset]} {
      error "$file: no offset in '$line'"
    }
    lappend rows $sinks $clock $offset
  }
  close $handle
  return $rows
}

proc prepare_clock_tree {} {
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    set pins [get_pins $sinks]
    if {[llength $pins] == 0} {
      error "the scheduled sinks $sinks match no pin"
    }
    # A row planned at 0 is set too, so that the tree aims at those pins as exactly as at the others.
    set_clock_latency -clock $clock $offset $pins
  }
  set divider_pins [get_pins -of_objects [get_cells $::divider_register] -filter "is_register_clock == 1"]
  set_clock_latency -clock core_clk $::divider_offset $divider_pins
}

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# REPAIR
set hold_margin 10

# ROUTING
# The lane beside the partitions carries the crossbar and overflowed at the usual 0.25, while 0.15 routes
# with some local crowding that the detailed router can take.
set route_adjustment 0.15

# FILL
set filler_flavours {R L SL}
