source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/$flow_level/setup.tcl

load_stage

swap_scan_flops $scan_enable $scan_exclude
global_connect
check_supplies

tee -quiet -file $flow_reports/scan_cells.txt report_cell_summary
save_stage
