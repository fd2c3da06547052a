# ACCEPTANCE TIMING SESSION
# One level, mode and corner from the package alone: netlist, SPEF, the mode's SDC and the libraries.
foreach library $env(ACCEPT_LIBS) { read_liberty $library }
if {[info exists env(ACCEPT_LEFS)]} { foreach lef $env(ACCEPT_LEFS) { read_lef $lef } }
read_verilog $env(ACCEPT_NETLIST)
link_design $env(ACCEPT_TOP)
read_sdc $env(ACCEPT_SDC)

# As the sign-off times: on-chip variation, recovery, removal and clock-gating checks, and the
# parasitics read after the constraints.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(ACCEPT_SPEF)

set result [open $env(ACCEPT_RESULT) w]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$path pin]]
  puts $result "$check\t[format %.4f [expr {$worst * 1e12}]]\t$endpoint"
}
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts $result "unannotated\t$unannotated"
close $result
