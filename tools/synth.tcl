# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

# Flops without a scan twin stay out, so every register maps to DFFHQN and can be swapped for SDFH after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and are never merged, so the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Modules come from the RTL folder by name, so a unit that this level does not use is never read.
set rtl_options [list -top $env(SYNTH_TOP) -library_dir $env(SYNTH_RTL_DIR)]
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}

# A kept module's cells carry its path in the flat netlist, so the floorplan can fence them.
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy $env(SYNTH_KEEP_MODULES)
}
read_rtl {*}$rtl_options $env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# SYNTHESIS
set synth_options {}
if {$env(SYNTH_STAGES) ne ""} {
  lappend synth_options -stages $env(SYNTH_STAGES)
}
synthesize {*}$synth_options

# RESULTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $env(SYNTH_NETLIST)
