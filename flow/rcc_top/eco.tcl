source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/rcc_top/setup.tcl
source flow/rcc_top/clock.tcl

load_clocked_stage
flat_budgets
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_wires [file rootname [flow_setting FLOW_OUT]]_before.spef
report_stage_timing 11_eco_before

# ROUTED REPAIR
# The last setup, slew and hold misses on the extracted wires are repaired in place. The setup repair may
# remap logic late: one such net (an OR2 into an XOR2 across 32 fF) reached 413 ps of slew at SS against
# 320 ps in the make signoff run of 11e48ab, so the slew repair follows it, ahead of the hold repair.
begin_routed_repair
repair_timing -setup
repair_design
repair_hold
end_routed_repair

# RESULTS
extract_wires [file rootname [flow_setting FLOW_OUT]].spef
report_stage_timing 11_eco
tee -quiet -file $flow_reports/eco_cells.txt report_cell_summary
save_stage
