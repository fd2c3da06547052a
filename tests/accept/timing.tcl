# ACCEPTANCE TIMING SESSION
# One level, mode and corner from the package alone: netlist, SPEF, the mode's SDC and the libraries.
# Each session keeps to one thread, and acceptance runs as many sessions as it has threads.
sta::set_thread_count 1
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

# UNCONSTRAINED ENDPOINTS
# Registers that the constraints leave unclocked show up here, even where the worst slack is unchanged.
# Only a clock gate's test pin and a port that carries a clock may stay unconstrained: the test pin is
# held or static in every mode, and the clock port is the source of a generated clock.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed {}
set told 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> told]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    error "unparsed line of check_setup: $line"
  }
}
if {$told != [llength $listed]} {
  error "check_setup told $told unconstrained endpoints and listed [llength $listed]"
}
set sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
}
set allowed 0
set others {}
foreach name $listed {
  if {[llength [get_ports -quiet $name]]} {
    set exempt [expr {$name in $sources}]
  } else {
    set pin [get_pins $name]
    set exempt [expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
                      && [get_property $pin lib_pin_name] eq "SE"}]
  }
  if {$exempt} {
    incr allowed
  } else {
    lappend others $name
  }
}
puts $result "unconstrained\t[llength $others]\t$allowed\t[join [lrange $others 0 4] { }]"
close $result
