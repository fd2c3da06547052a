proc fail_check {name lines} {
  set shown [lrange $lines 0 49]
  if {[llength $lines] > 50} {
    lappend shown "... [expr {[llength $lines] - 50}] more"
  }
  error "check $name failed:\n  [join $shown "\n  "]"
}

# TIMING
# Before the chains are stitched, the open scan inputs of the flops are the only endpoints allowed to stay untimed.
# The timer also lists pins whose only bound is a path delay (an asynchronous reset into its synchronizer), and these count as timed.
# The scan ports, those of the partitions and the first scan input of each chain are false paths in functional mode,
# because the shift mode times them.
proc has_bound {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    return 0
  }
  foreach path [find_timing_paths -path_delay max -to $pin] {
    if {[get_property $path slack] < 1e29} {
      return 1
    }
  }
  return 0
}

proc on_scan_port {item} {
  if {[string match scan_out* $item] || [string match */scan_in* $item]} {
    return 1
  }
  if {![string match */SI $item]} {
    return 0
  }
  set net [[[block] findITerm $item] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# A forwarded clock leaves on its port as a generated clock, which is the reference of its own budgets.
proc is_clock_source {item} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $item} {
        return 1
      }
    }
  }
  return 0
}

proc check_constrained {{stitched 1}} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
  set findings {}
  set open_inputs 0
  set bounded 0
  set scan_ports 0
  set clock_ports 0
  foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq "" || [string match *STA-1122* $item]} {
      continue
    }
    if {[string match Warning:* $item]} {
      lappend findings $line
      continue
    }
    if {!$stitched && [string match */SI $item]} {
      set iterm [[block] findITerm $item]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open_inputs
        continue
      }
    }
    if {[is_clock_source $item]} {
      incr clock_ports
      continue
    }
    if {[on_scan_port $item]} {
      incr scan_ports
      continue
    }
    if {[has_bound $item]} {
      incr bounded
      continue
    }
    lappend findings $line
  }
  set items [lsearch -all -inline -not -regexp $findings {^\s*Warning: }]
  set other [lsearch -all -inline -regexp $findings {^\s*Warning: .*(clock|loop|generated)}]
  if {[llength $items] > 0 || [llength $other] > 0} {
    fail_check constrained $findings
  }
  puts "check constrained: every endpoint is timed ($bounded bounded by a path delay, $clock_ports forwarded clocks, $scan_ports at scan ports, $open_inputs open scan inputs)"
}

# MACROS
proc check_macros {} {
  set block [block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set findings {}
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend findings "$name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend findings "$name lies outside the die"
    }
    set location [$inst getLocation]
    if {$grid > 0 && ([lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0)} {
      lappend findings "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend findings "$name has orientation [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend findings "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $findings] > 0} {
    fail_check macros $findings
  }
  puts "check macros: [llength $macros] placed legally"
}

# SUPPLIES
# The grid itself is traced only where every cell sits on its row, before placement or after legalizing.
proc check_supplies {{trace_grid 1}} {
  set findings {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  if {[llength $findings] > 0} {
    fail_check supplies $findings
  }
  if {!$trace_grid} {
    puts "check supplies: every supply pin is on its net"
    return
  }
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "check supplies: every supply pin is on its net and every grid is connected"
}
