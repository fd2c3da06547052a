# TWO-COPY CHIP SESSION
# Both copies from the block's timing model, each with its own clocks, resets and port budgets.
foreach library $env(ACCEPT_LIBS) { read_liberty $library }
read_verilog $env(ACCEPT_NETLIST)
link_design $env(ACCEPT_TOP)
read_sdc $env(ACCEPT_SDC)

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
set result [open $env(ACCEPT_RESULT) w]

# SHARED NETS
set shared 0
foreach net [get_nets *] {
  set owners {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend owners [lindex [split [get_full_name $pin] /] 0]
  }
  if {[llength [lsort -unique $owners]] > 1} { incr shared }
}
puts $result "shared_nets\t$shared"

# WORST SLACK OF EACH COPY AT ITS DATA PORTS
set data {_(plane_valid|plane_data|plane_credit|plane_link_up|cpl_|evt_|s_axi_)}
set unconstrained 0
foreach index {0 1} {
  set worst(max) 1.0
  set worst(min) 1.0
  foreach port [get_ports h${index}_*] {
    if {![regexp $data [get_full_name $port]]} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -path_delay $delay $side $port] 0]
      if {$end eq ""} { incr unconstrained; continue }
      set worst($delay) [expr {min($worst($delay), [$end slack])}]
    }
  }
  puts $result "setup_$index\t[ps $worst(max)]"
  puts $result "hold_$index\t[ps $worst(min)]"
}
puts $result "unconstrained\t$unconstrained"
close $result
