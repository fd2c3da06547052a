source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/$flow_level/setup.tcl

load_stage

# A trial layout may raise the chain limit; the stitched chains then do not meet the specification.
if {[info exists ::env(FLOW_SCAN_CHAIN_LIMIT)] && $::env(FLOW_SCAN_CHAIN_LIMIT) ne ""} {
  puts "warning: scan chain limit raised from $scan_chain_limit to $::env(FLOW_SCAN_CHAIN_LIMIT) for a trial layout"
  set scan_chain_limit $::env(FLOW_SCAN_CHAIN_LIMIT)
}

write_report scan_chains.txt [stitch_scan_chains $scan_chains $scan_chain_limit $scan_port_edge $scan_walk_edge]
check_constrained

save_stage
write_verilog -remove_cells $tap_master [flow_setting FLOW_VERILOG]
