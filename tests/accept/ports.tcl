# PORT TIMING SESSION
# Setup and hold of each data input to its first registers, and clock to output of each data output,
# each counted from the ideal edge at the clock pin. The same session reads either the routed netlist
# with its SPEF or a wrapper around the block's timing model.
foreach library $env(ACCEPT_LIBS) { read_liberty $library }
read_verilog $env(ACCEPT_NETLIST)
link_design $env(ACCEPT_TOP)
read_sdc $env(ACCEPT_SDC)
set_operating_conditions -analysis_type on_chip_variation
if {$env(ACCEPT_SPEF) ne ""} { read_spef $env(ACCEPT_SPEF) }

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Each search frees the path ends of the one before, so every figure is read at once.
# Inputs: arrival at the register against its clock insertion less its setup, or plus its hold.
proc input_figure {port side} {
  set end [lindex [find_timing_paths -path_delay $side -from [get_ports $port]] 0]
  if {$end eq ""} { return "" }
  if {$side eq "max"} {
    return [ps [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
  }
  return [ps [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]]
}
proc output_figure {port side} {
  set end [lindex [find_timing_paths -path_delay $side -to [get_ports $port]] 0]
  if {$end eq ""} { return "" }
  return [ps [$end data_arrival_time]]
}

set result [open $env(ACCEPT_RESULT) w]
set handle [open $env(ACCEPT_PORTS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] port direction
  if {$direction eq "input"} {
    set setup [input_figure $port max]
    set hold [input_figure $port min]
    if {$setup eq "" || $hold eq ""} { puts $result "$port\tinput\tunconstrained"; continue }
    puts $result "$port\tsetup\t$setup"
    puts $result "$port\thold\t$hold"
  } else {
    set late [output_figure $port max]
    set early [output_figure $port min]
    if {$late eq "" || $early eq ""} { puts $result "$port\toutput\tunconstrained"; continue }
    puts $result "$port\tclock_to_output_max\t$late"
    puts $result "$port\tclock_to_output_min\t$early"
  }
}
close $handle
close $result
