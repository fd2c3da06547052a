source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl

load_clocked_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTES
# The detailed route follows the guides of the global route, which the database does not keep.
read_guides [file rootname [flow_setting FLOW_IN]].guide
detailed_route -output_drc $flow_reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  {*}[tool_options detail_route]
check_route_markers $flow_reports/route_drc.rpt

# FILL
filler_placement [filler_cells $filler_flavours]
global_connect
check_placement -verbose
check_supplies

# RESULTS
extract_wires [file rootname [flow_setting FLOW_OUT]].spef
report_stage_timing 10_route
report_clock_tree 10_route
report_clock_groups 10_route
tee -quiet -file $flow_reports/route_cells.txt report_cell_summary
tee -quiet -append -file $flow_reports/route_cells.txt report_utilization
save_stage
