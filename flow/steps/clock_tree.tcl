source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl
source flow/$flow_level/clock.tcl

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wires

# TREE
prepare_clock_tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree]
finish_clock_tree

# REPAIR
# The constraints are read again with the tree in place, so the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
flat_budgets
estimate_parasitics -placement
report_stage_timing 8_cts_tree
repair_timing -setup -skip_last_gasp
repair_hold
settle_fences
detailed_placement
check_placement -verbose

# RESULTS
check_constrained
check_supplies
estimate_parasitics -placement
report_stage_timing 8_cts
report_clock_tree 8_cts
report_clock_groups 8_cts
tee -quiet -file $flow_reports/cts_cells.txt report_cell_summary
tee -quiet -append -file $flow_reports/cts_cells.txt report_utilization
save_stage
