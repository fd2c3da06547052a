source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/rcc_plane/setup.tcl

load_netlist
tee -quiet -file $flow_reports/netlist_cells.txt report_cell_summary

# OUTLINE
lassign [site_size $site_name] site_width row_height
set margin_x [snap $core_margin 0.432]
set margin_y [snap $core_margin [expr {2 * $row_height}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $flow_platform/openRoad/make_tracks.tcl

# PINS
place_level_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage
