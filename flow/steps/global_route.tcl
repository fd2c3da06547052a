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
# The repair moves and adds cells, and the incremental route follows them. Slew repair takes only the timer's
# own violators: design repair buffered 14,604 nets here that met their limits, by its own reading of long
# wires and narrow margins, and the incremental route then failed on congestion in the crossbar lane
# (route-t36). Setup repair leaves out its last step, which also retimes clock buffers: in route-t33 it delayed
# 88 loop registers of bank 2 by 60 ps against their planned offset of 0.
global_route -start_incremental
repair_held_nets
if {[electrical_violators] > 0} {
  repair_electrical_violators
}
repair_timing -setup -skip_last_gasp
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
report_clock_groups 9_grt
tee -quiet -file $flow_reports/grt_cells.txt report_cell_summary
tee -quiet -append -file $flow_reports/grt_cells.txt report_utilization
save_stage
