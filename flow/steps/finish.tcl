source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl

load_clocked_stage
set out_dir [flow_setting FLOW_OUT_DIR]
file mkdir $out_dir
extract_wires $out_dir/$flow_level.spef

# HAND-OFF FILES
# The netlist leaves out taps and fillers, which have no function and no pins but supplies.
write_def $out_dir/$flow_level.def
write_verilog -remove_cells [concat $tap_master [filler_cells $filler_flavours]] $out_dir/$flow_level.v
write_sdc -no_timestamp $out_dir/$flow_level.sdc

# RESULTS
report_stage_timing 12_final
report_clock_tree 12_final
tee -quiet -file $flow_reports/final_cells.txt report_cell_summary
tee -quiet -append -file $flow_reports/final_cells.txt report_utilization
save_stage
