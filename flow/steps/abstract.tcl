source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

# The views are written at one corner per session, from constraints without the driving cells,
# because a driving cell would be counted into every arc of the timing model.
load_clocked_stage
read_spef [flow_setting FLOW_SPEF]

if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
write_timing_model -library_name ${flow_level}_[flow_setting FLOW_CORNER] [flow_setting FLOW_OUT]
