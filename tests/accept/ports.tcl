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
# Inputs: delay from the pin to the register against its clock insertion less its setup, or plus its hold.
# Arrivals are read on the path, counted from its launch edge. The path end adds that edge's time: a core_clk
# input caught on the divided cfg_clk launches at the core edge one period before the cfg_clk edge, and that
# period would land in the figure.
proc input_figure {port side} {
  set end [lindex [find_timing_paths -path_delay $side -from [get_ports $port]] 0]
  if {$end eq ""} { return "" }
  set path [$end path]
  set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
  if {$side eq "max"} {
    return [ps [expr {$delay - [$end target_clk_delay] + [$end margin]}]]
  }
  return [ps [expr {[$end target_clk_delay] + [$end margin] - $delay}]]
}
proc output_figure {port side} {
  set end [lindex [find_timing_paths -path_delay $side -to [get_ports $port]] 0]
  if {$end eq ""} { return "" }
  return [ps [[$end path] arrival]]
}

# A forwarded clock at its port: earliest and latest arrival over every clock edge that reaches it, each
# counted from that edge's time in its clock's waveform. The netlist's port carries the generated clock,
# which falls a quarter period after its rise for cfg_clk_out. The model's port has no clock of its own,
# and its fall arrives from core_clk's fall, half a core period in. Empty where no arrival reaches the port.
proc edge_times {clock} {
  with_output_to_variable text [list report_clock_properties $clock]
  if {![regexp -line "^$clock\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> rise fall]} {
    error "no waveform of $clock in the clock report"
  }
  return [dict create ^ $rise v $fall]
}
proc forwarded_figures {port} {
  with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
  set early {}
  set late {}
  foreach {-> clock edge arrivals} [regexp -all -inline -line {^\((\S+) ([\^v])\) (r \S+ f \S+)\s*$} $text] {
    set offset [dict get [edge_times $clock] $edge]
    foreach {-> first last} [regexp -all -inline {(\S+):(\S+)} $arrivals] {
      if {[string is double -strict $first] && [string is double -strict $last]} {
        lappend early [expr {$first - $offset}]
        lappend late [expr {$last - $offset}]
      }
    }
  }
  if {![llength $early]} { return "" }
  return [list [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]]]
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
    if {$direction eq "forwarded"} {
      lassign [forwarded_figures $port] early late
    } else {
      set late [output_figure $port max]
      set early [output_figure $port min]
    }
    if {$late eq "" || $early eq ""} { puts $result "$port\toutput\tunconstrained"; continue }
    puts $result "$port\tclock_to_output_max\t$late"
    puts $result "$port\tclock_to_output_min\t$early"
  }
}
close $handle
close $result
