source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

# The constraints of one mode as the timer reads them on the routed layout, with the port budgets
# resolved against the registers' mean clock arrival.
load_clocked_stage
read_spef [flow_setting FLOW_SPEF]
write_sdc -no_timestamp [flow_setting FLOW_OUT]
