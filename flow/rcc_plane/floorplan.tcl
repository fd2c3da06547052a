source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/rcc_plane/setup.tcl

load_netlist
tee -quiet -file $flow_reports/netlist_cells.txt report_cell_summary

# OUTLINE
# The core is sized from the synthesized cell area with every flop as its scan twin, at the planned utilization.
lassign [site_size $site_name] site_width row_height
set cell_area [expr {[standard_cell_area] + [scan_area_increase]}]
set core_area [expr {$cell_area * (1 + $placement_growth) / $core_utilization}]
set margin_x [snap $core_margin 0.432]
set margin_y [snap $core_margin [expr {2 * $row_height}]]
set die_width [snap [expr {sqrt($core_area / $core_aspect) + 2 * $margin_x}] 0.432]
# The height snaps to 2.16 um, where rows and M4 tracks meet, so that the pins stay on the top's tracks.
set die_height [snap [expr {sqrt($core_area * $core_aspect) + 2 * $margin_y}] 2.16]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $flow_platform/openRoad/make_tracks.tcl
write_report outline.txt [format "scan cell area %.1f um2, die %.3f x %.3f um\n" $cell_area $die_width $die_height]

# PINS
place_level_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage
