# REFERENCE ARRIVALS
# The clock arrival at each reference register that the hand-off constraints name, early and late, timed from
# the package's netlist and parasitics at one corner, as the acceptance timing sessions read them.
sta::set_thread_count 1
foreach library $env(ACCEPT_LIBS) { read_liberty $library }
read_verilog $env(ACCEPT_NETLIST)
link_design $env(ACCEPT_TOP)
read_sdc $env(ACCEPT_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(ACCEPT_SPEF)

set result [open $env(ACCEPT_RESULT) w]
foreach {clock name} $env(ACCEPT_REFERENCES) {
  set pin [get_pins $name]
  # The report goes around with_output_to_variable in this timer, so it is caught by redirection.
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $clock at $name: [string range $text 0 400]"
  }
  puts $result "$clock\t$name\t$early\t$late"
}
close $result
