source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

read_db [flow_setting FLOW_IN]

# The scan outputs are not in the RTL's function, so the copy for the equivalence check goes without them.
foreach name [port_names {scan_out*}] {
  odb::dbBTerm_destroy [[block] findBTerm $name]
}
write_verilog -remove_cells $tap_master [flow_setting FLOW_VERILOG]
