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
  if {[llength [lsort -unique $owners]] > 1} {
    incr shared
    puts $result "shared_net\t[get_full_name $net]"
  }
}
puts $result "shared_nets\t$shared"

# CLOCKS OF EACH COPY
foreach clock [all_clocks] {
  puts $result "clock\t[get_name $clock]\t[lmap source [get_property $clock sources] {get_full_name $source}]"
}

# WORST SLACK OF EACH COPY AT ITS DATA PORTS
set data {_(plane_valid|plane_data|plane_credit|plane_link_up|cpl_|evt_|s_axi_)}
foreach index {0 1} {
  set worst(max) 1.0
  set worst(min) 1.0
  set where(max) ""
  set where(min) ""
  foreach port [get_ports h${index}_*] {
    set name [get_full_name $port]
    if {![regexp $data $name]} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -path_delay $delay $side $port] 0]
      if {$end eq ""} {
        puts $result "unconstrained\t$name\t$delay"
        continue
      }
      if {[$end slack] < $worst($delay)} {
        set worst($delay) [$end slack]
        set where($delay) $name
      }
    }
  }
  puts $result "setup_$index\t[ps $worst(max)]\t$where(max)"
  puts $result "hold_$index\t[ps $worst(min)]\t$where(min)"
}
close $result
