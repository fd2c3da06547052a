source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/$flow_level/setup.tcl

load_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACEMENT
# A first pass without the pins lets the pins follow the cells.
global_placement -skip_io -density $place_density
place_level_pins
# The timing-driven pass keeps none of its trial buffers and sizes, so the repair after stitching starts from the
# scan netlist that the outline was sized for.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# CHECKS
check_constrained 0
check_macros
check_supplies 0

estimate_parasitics -placement
report_stage_timing 5_gpl
tee -quiet -file $flow_reports/gpl_utilization.txt report_utilization
save_stage
