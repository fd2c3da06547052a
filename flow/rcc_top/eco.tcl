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
# The bank trees are centred again on the extracted wires (BANK TREE CENTRE). The last setup, slew and hold
# misses on the extracted wires are then repaired in place; the clock tree is otherwise left as built. Setup
# is repaired to 15 ps to cover the change of the wires when the repairs are routed again (up to
# 8.4 ps, runs record).
begin_routed_repair
centre_bank_trees "routed wires"
repair_setup_and_slew 6 15
repair_hold
repair_scan_enable_hold
end_routed_repair

# RESULTS
extract_wires [file rootname [flow_setting FLOW_OUT]].spef
report_stage_timing 11_eco
report_clock_groups 11_eco
check_routed_timing eco_gate.txt
tee -quiet -file $flow_reports/eco_cells.txt report_cell_summary
save_stage
