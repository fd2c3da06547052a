source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl

load_clocked_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_wires [file rootname [flow_setting FLOW_OUT]]_before.spef
report_stage_timing 11_eco_before

# ROUTED REPAIR
# The last setup and hold misses on the extracted wires are repaired in place. Only the nets whose
# cells or pins change are routed again.
remove_fillers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  {*}[tool_options detail_route]
check_route_markers $flow_reports/eco_drc.rpt eco_markers.txt
filler_placement [filler_cells $filler_flavours]
global_connect
check_placement -verbose
check_supplies

# RESULTS
extract_wires [file rootname [flow_setting FLOW_OUT]].spef
report_stage_timing 11_eco
tee -quiet -file $flow_reports/eco_cells.txt report_cell_summary
save_stage
