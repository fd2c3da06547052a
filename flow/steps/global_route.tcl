source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl
source flow/$flow_level/clock.tcl

load_clocked_stage
flat_budgets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wires

# ROUTES
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 9_grt_first

# REPAIR
# The repair moves and adds cells, and the incremental route follows them.
global_route -start_incremental
repair_held_nets
repair_design
repair_timing -setup
repair_hold
settle_fences
detailed_placement
global_route -end_incremental -congestion_report_file $flow_reports/congestion_repaired.rpt
check_placement -verbose

# The guides go with the database, since the detailed route follows them.
write_guides [file rootname [flow_setting FLOW_OUT]].guide

# RESULTS
check_constrained
estimate_parasitics -global_routing
report_stage_timing 9_grt
report_clock_tree 9_grt
tee -quiet -file $flow_reports/grt_cells.txt report_cell_summary
tee -quiet -append -file $flow_reports/grt_cells.txt report_utilization
save_stage
