source [file join [file dirname [info script]] load_flat.tcl]

set output [setting TARGETS_OUT]
set file [open $output w]
puts $file "# $target_level $target_corner [file tail $target_sdc]"

# PARASITICS
lassign [unannotated_nets] count examples
puts $file [join [list annotation $count [join $examples { }]] \t]

# SINKS
proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [format %.2f $value]
}

proc write_sink {kind pin} {
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $::file [join [list sink $kind [get_full_name $pin] $cell [join $clocks ,] [arrival $pin min] [arrival $pin max]] \t]
}

set falling [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -fall_clock [get_full_name $clock]] {
    dict set falling [get_full_name $pin] 1
  }
}

# A register that generates a clock belongs to the tree. The configuration clock comes from a clock gate, so at
# the top no register is one.
set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict set generators [get_full_name $pin] 1
      }
    }
  }
}

set rams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeregfile_* $cell]} {
    continue
  }
  if {[dict exists $generators [get_full_name $pin]]} {
    write_sink divider $pin
  } elseif {[dict exists $falling [get_full_name $pin]]} {
    write_sink falling $pin
  } else {
    write_sink register $pin
  }
}
foreach ram $rams {
  foreach port {rclk wclk} {
    write_sink sram [get_pins [get_full_name $ram]/$port]
  }
}

# SRAM READ PATHS
foreach ram $rams {
  set read_clock [get_pins [get_full_name $ram]/rclk]
  set captures {}
  foreach path [find_timing_paths -path_delay max -from $read_clock -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set register [get_cells -of_objects $endpoint]
    foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
      lappend captures [get_full_name $clock_pin]
    }
  }
  foreach capture [lsort -unique $captures] {
    puts $file [join [list path [get_full_name $read_clock] $capture] \t]
  }
}

# SRAM PORTS
# The worst setup and hold path into each class of SRAM port, and out of the read ports through rdata_out. A
# class without pins or without a constrained path is written as none, so that it cannot pass unseen.
proc worst_path {delay selection} {
  set worst {none - -}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set port_classes {
  state_read  fakeregfile_32x46  {ren_in raddr_in}                   1
  state_write fakeregfile_32x46  {wen_in waddr_in wdata_in wmask_in} 0
  ring_read   fakeregfile_128x64 {ren_in raddr_in}                   1
  ring_write  fakeregfile_128x64 {wen_in waddr_in wdata_in wmask_in} 0
}
foreach {class macro inputs read} $port_classes {
  set input_pins {}
  set clock_pins {}
  set data_pins {}
  foreach ram [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    set name [get_full_name $ram]
    foreach port $inputs {
      lappend input_pins {*}[get_pins -quiet $name/$port*]
    }
    lappend clock_pins {*}[get_pins -quiet $name/rclk]
    lappend data_pins {*}[get_pins -quiet $name/rdata_out*]
  }
  set selections [list in [list -to $input_pins]]
  if {$read} {
    lappend selections out [list -from $clock_pins -through $data_pins]
  }
  foreach {direction selection} $selections {
    foreach {check delay} {setup max hold min} {
      # The timer takes an empty pin list as an error, not as no paths.
      set worst {none - -}
      if {"" ni $selection} {
        set worst [worst_path $delay $selection]
      }
      puts $file [join [list port $class $direction $check {*}$worst] \t]
    }
  }
}

puts $file "end"
close $file
exit 0
