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

# A forwarded clock at its port, in the netlist: early and late arrival from the root clock's edge, over
# both edges. Its fall comes from the root edge where the clock's waveform puts it, a quarter period for
# cfg_clk_out. Empty where no clock stands on the port.
proc fall_offset {clock} {
  with_output_to_variable text [list report_clock_properties $clock]
  if {![regexp -line "^[get_name $clock]\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $text -> rise fall]} { return "" }
  return [expr {$fall - $rise}]
}
proc forwarded_figures {port} {
  foreach clock [all_clocks] {
    if {$port ni [lmap source [get_property $clock sources] {get_full_name $source}]} continue
    set name [get_name $clock]
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
    set fall [fall_offset $clock]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late]
        || ![regexp "\\($name v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late] || $fall eq ""} {
      return ""
    }
    set early [expr {min($rise_early, $fall_early - $fall)}]
    set late [expr {max($rise_late, $fall_late - $fall)}]
    return [list [format %.3f $early] [format %.3f $late]]
  }
  return ""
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
    if {$direction eq "forwarded" && $late eq ""} {
      lassign [forwarded_figures $port] early late
    }
    if {$late eq "" || $early eq ""} { puts $result "$port\toutput\tunconstrained"; continue }
    puts $result "$port\tclock_to_output_max\t$late"
    puts $result "$port\tclock_to_output_min\t$early"
  }
}
close $handle
close $result
