source [file join [file dirname [info script]] load_flat.tcl]

set mode [setting TARGETS_MODE]
set output [setting TARGETS_OUT]

# CLOCK NETWORK
# Each clock is followed from its sources, net by net, through every cell that is not a register: buffers,
# inverters, clock gates and muxes. The walk stops at register and macro clock pins, and at a cell output that
# carries no clock in this mode. A register that generates a clock is followed on through its outputs, since
# the generated clock's source path runs through them.
set generators [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
        dict set generators [get_full_name $cell] 1
      }
    }
  }
}

set pins [dict create]
set partition_pins [dict create]

proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[dict exists $::generators [get_full_name $cell]]} {
    return divider
  }
  if {[string match ICG* $master]} {
    return gate
  }
  # The register files' write clock launches no output, so the timer does not count it as a register clock.
  if {[string match fakeregfile_* $master] && [get_property $pin is_clock]} {
    return sram
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return buffer
  }
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
    return data
  }
  return logic
}

proc record {pin clock} {
  set name [get_full_name $pin]
  if {![dict exists $::pins $name]} {
    dict set ::pins $name [dict create object $pin kind [kind_of $pin] clocks {}]
  }
  if {$clock ni [dict get $::pins $name clocks]} {
    dict with ::pins $name {
      lappend clocks $clock
    }
  }
  return [dict get $::pins $name kind]
}

proc is_driver {pin} {
  return [expr {[get_property $pin is_port] ? [get_property $pin direction] ne "output" : [get_property $pin direction] eq "output"}]
}

# The loads of a driver across the partition boundary, and the partition pins that it passes at the top.
proc loads_of {driver} {
  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    if {[get_full_name $pin] ne [get_full_name $driver]} {
      lappend loads $pin
    }
  }
  set net [expr {[get_property $driver is_port] ? "" : [get_nets -quiet -of_objects $driver]}]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
      dict set ::partition_pins [get_full_name $pin] [get_full_name $driver]
    }
  }
  return $loads
}

proc walk {clock source} {
  set queue [list $source]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $::walked $clock $name]} {
      continue
    }
    dict set ::walked $clock $name 1
    set kind [record $pin $clock]
    if {[is_driver $pin]} {
      lappend queue {*}[loads_of $pin]
    } elseif {$kind in {buffer gate logic divider} && ![get_property $pin is_port]} {
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {$kind eq "divider" || [llength [get_property $output clocks]]} {
          lappend queue $output
        }
      }
    }
  }
}

set walked [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  foreach source [get_property $clock sources] {
    walk [get_full_name $clock] $source
  }
}

# SLEWS
proc slew {pin side} {
  set value [get_property $pin slew_max_$side]
  if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
    return none
  }
  return [format %.2f $value]
}

set file [open $output w]
puts $file "# $target_level $target_corner $mode [file tail $target_sdc]"
lassign [unannotated_nets] count examples
puts $file [join [list annotation $count [join $examples { }]] \t]

set reached [dict create]
foreach clock [all_clocks] {
  dict set reached [get_full_name $clock] 0
}
dict for {name entry} $pins {
  set pin [dict get $entry object]
  set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  foreach clock [dict get $entry clocks] {
    dict incr reached $clock
  }
  puts $file [join [list pin $name [dict get $entry kind] $cell [join [lsort [dict get $entry clocks]] ,] \
    [slew $pin rise] [slew $pin fall]] \t]
}

# The boundary has no timing node in a flat session, so a partition pin reads the worst slew of the pins
# that it feeds inside the partition.
dict for {name driver} $partition_pins {
  set instance [lindex [split $name /] 0]
  set rise none
  set fall none
  set clocks {}
  foreach load [get_fanout -from [get_pins $driver] -flat -pin_levels 1] {
    set load_name [get_full_name $load]
    if {![string match $instance/* $load_name] || ![dict exists $pins $load_name]} {
      continue
    }
    foreach side {rise fall} {
      set value [slew $load $side]
      if {$value ne "none" && ([set $side] eq "none" || $value > [set $side])} {
        set $side $value
      }
    }
    lappend clocks {*}[dict get $pins $load_name clocks]
  }
  set cell [get_property [get_cells $instance] ref_name]
  puts $file [join [list pin $name partition $cell [join [lsort -unique $clocks] ,] $rise $fall] \t]
}

dict for {clock count} $reached {
  puts $file [join [list clock $clock $count] \t]
}
puts $file "end"
close $file
exit 0
