source [file join [file dirname [info script]] load_flat.tcl]

set mode [setting TARGETS_MODE]
set scene "$mode/$target_corner"
set table_file [setting TARGETS_TABLE]

# PARASITICS
lassign [unannotated_nets] count examples
result parasitics/$scene [expr {$count == 0}] [expr {$count == 0 ? "every loaded net annotated" : \
  $count > 0 ? "$count loaded nets without parasitics: $examples" : "the annotation report was not read: $examples"}]

# CONSTRAINED ENDPOINTS
# Every register takes a clock, and every endpoint and port is timed. A forwarded clock's port carries its
# clock rather than data, so it is left out of the port and endpoint counts.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
sta::redirect_string_begin
set status [catch {check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay} message]
set setup_report [sta::redirect_string_end]

set kinds {
  "unclocked register/latch pin" "unclocked register pins"
  "unconstrained endpoint" "unconstrained endpoints"
  "input port missing set_input_delay" "inputs without delay"
  "output port missing set_output_delay" "outputs without delay"
}
foreach kind [dict values $kinds] {
  set found($kind) {}
}
set unparsed {}
set skipped {}
set kind ""
foreach line [split $setup_report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  set phrase ""
  regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count phrase
  set phrase [regsub -all {(pin|port|endpoint)s\M} $phrase {\1}]
  if {[dict exists $kinds $phrase]} {
    set kind [dict get $kinds $phrase]
    set listed($kind) 0
    set told($kind) $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    incr listed($kind)
    if {$name in $clock_ports} {
      lappend skipped $name
    } else {
      lappend found($kind) $name
    }
  } else {
    lappend unparsed $line
  }
}
foreach kind [array names told] {
  if {$listed($kind) != $told($kind)} {
    lappend unparsed "$told($kind) $kind told, $listed($kind) listed"
  }
}

if {$status} {
  result constrained/$scene 0 "check_setup failed: $message"
} elseif {[llength $unparsed]} {
  result constrained/$scene 0 "check_setup report not understood: [lindex $unparsed 0]"
} else {
  set counts [join [lmap kind [dict values $kinds] { string cat [llength $found($kind)] " " $kind }] ", "]
  set examples [lrange [concat {*}[lmap kind [dict values $kinds] { set found($kind) }]] 0 4]
  if {[llength $skipped]} {
    append counts " (clock ports left out: [join [lsort -unique $skipped] {, }])"
  }
  result constrained/$scene [expr {$examples eq ""}] [expr {$examples eq "" ? $counts : "$counts: $examples"}]
}

# SLACK BY CLOCK
# The verdict takes every path group, so paths bounded by set_max_delay count too.
proc slack {delay args} {
  set worst ""
  set endpoint ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count $endpoint]
}

set table [list "$target_level, $mode mode at $target_corner (ps)" \
  [format "%-14s %12s %12s %8s %12s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]]
foreach clock [concat [lsort [lmap clock [all_clocks] { get_full_name $clock }]] all] {
  set line [format "%-14s" $clock]
  foreach delay {max min} {
    lassign [slack $delay {*}[expr {$clock eq "all" ? {} : [list -path_group $clock]}]] worst total count endpoint
    if {$worst eq ""} {
      append line [format " %12s %12s %8s" none - -]
    } else {
      append line [format " %12.1f %12.1f %8d" $worst $total $count]
    }
  }
  lappend table $line
}
set file [open $table_file w]
puts $file [join $table \n]
close $file
puts [join $table \n]

foreach delay {max min} check {setup hold} {
  lassign [slack $delay] worst total count endpoint
  if {$worst eq ""} {
    result $check/$scene 0 "no $check path is timed"
    continue
  }
  set worst_slack($delay) $worst
  result $check/$scene [expr {$worst >= 0 && $count == 0}] \
    [format "WNS %.1f ps at %s, TNS %.1f ps over %d endpoints" $worst $endpoint $total $count]
}

# SCAN ENABLE AND TEST MODE
# In shift, scan_en is timed to the enable pin of every scan flop and the test pin of every clock gate but the cfg_clk
# gate's, and test_mode to the cfg_clk gate's test pin. The cfg_clk gate is the top's clock gate whose output is a
# source of the cfg_clk clock. For each kind the table gives the latest arrival, from the core_clk edge and from its
# port, and the least setup and hold slack. A kind fails where it has no pin, where a pin is not reached from its
# port, or where a slack is negative.
proc enable_ends {delay port pins} {
  set ends {}
  foreach path [find_timing_paths -from $port -to $pins -path_delay $delay -endpoint_path_count 1 \
      -group_path_count 1000000 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}

proc least {ends} {
  set worst ""
  set at -
  dict for {pin slack} $ends {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set at $pin
    }
  }
  return [list $worst $at]
}

if {$mode eq "shift"} {
  set cfg_roots {}
  foreach clock [get_clocks -quiet cfg_clk] {
    foreach source [get_property $clock sources] {
      lappend cfg_roots [get_full_name $source]
    }
  }
  set pins(flops) {}
  set pins(gates) {}
  set pins(cfg_gate) {}
  foreach pin [get_pins -hierarchical */SE] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
      if {$output ne "" && [get_full_name $output] in $cfg_roots} {
        lappend pins(cfg_gate) $pin
      } else {
        lappend pins(gates) $pin
      }
    } elseif {[string match SDF* $master]} {
      lappend pins(flops) $pin
    }
  }
  set enable [list "$target_level, scan_en and test_mode in shift at $target_corner (ps; arrival from the core_clk edge, tree from the port)" \
    [format "%-8s %-9s %6s %7s %9s %7s %9s %9s  %s" loads port pins reached arrival tree setup hold "latest at"]]
  # The partition has no cfg_clk and no test_mode: only the top has the cfg_clk gate.
  set kinds {flops scan_en "scan flop enable" scan_en_flops gates scan_en "clock gate test" scan_en_gates}
  if {$target_level eq "rcc_top"} {
    lappend kinds cfg_gate test_mode "cfg_clk gate test" test_mode_cfg_gate
  }
  foreach {kind port_name name item} $kinds {
    set port [get_ports $port_name]
    # The port's arrival is read at once, since a later path search frees the points of this path.
    set first [lindex [find_timing_paths -from $port -path_delay max] 0]
    set port_arrival ""
    if {$first ne ""} {
      set port_arrival [get_property [lindex [get_property $first points] 0] arrival]
    }
    set count [llength $pins($kind)]
    if {$count == 0} {
      lappend enable [format "%-8s %-9s %6d %7d %9s %7s %9s %9s  %s" $kind $port_name 0 0 - - - - -]
      result $item/$scene 0 "no $name pin in the netlist"
      continue
    }
    set setup_ends [enable_ends max $port $pins($kind)]
    set hold_ends [enable_ends min $port $pins($kind)]
    set latest ""
    set unreached {}
    foreach pin $pins($kind) {
      set full [get_full_name $pin]
      if {![dict exists $setup_ends $full] || ![dict exists $hold_ends $full]} {
        lappend unreached $full
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set last $full
      }
    }
    set reached [expr {$count - [llength $unreached]}]
    if {$latest eq "" || $port_arrival eq ""} {
      lappend enable [format "%-8s %-9s %6d %7d %9s %7s %9s %9s  %s" $kind $port_name $count 0 none - - - -]
      result $item/$scene 0 "$port_name reaches none of the $count $name pins[expr {$count == 1 ? " ([get_full_name [lindex $pins($kind) 0]])" : ""}]"
      continue
    }
    set tree [expr {$latest - $port_arrival}]
    lassign [least $setup_ends] setup setup_at
    lassign [least $hold_ends] hold hold_at
    lappend enable [format "%-8s %-9s %6d %7d %9.1f %7.1f %9.1f %9.1f  %s" $kind $port_name $count $reached $latest $tree $setup $hold $last]
    set text [format "latest arrival %.1f ps, %.1f ps from the port, at %s (setup slack %.1f ps); least setup slack %.1f ps at %s, hold %.1f ps at %s" \
      $latest $tree $last [dict get $setup_ends $last] $setup $setup_at $hold $hold_at]
    if {[llength $unreached]} {
      result $item/$scene 0 "[llength $unreached] of the $count $name pins are not timed from $port_name, among them [lrange $unreached 0 1]; $text"
    } else {
      result $item/$scene [expr {$setup >= 0 && $hold >= 0}] "all $count $name pins timed from $port_name; $text"
    }
  }
  set file [open [setting TARGETS_ENABLE] w]
  puts $file [join $enable \n]
  close $file
  puts [join $enable \n]
}

# PARTITION SCAN HOPS
# In shift, the worst path through each scan port of each partition copy, where the chains cross the boundary.
if {$target_level eq "rcc_top" && $mode eq "shift"} {
  set hops [list "$target_level, scan hops across the partitions in shift at $target_corner (ps)" \
    [format "%-22s %-36s %-64s %9s %9s" port from to setup hold]]
  set missing {}
  foreach copy $target_copies {
    foreach pin [lsort -dictionary [lmap pin [get_pins "$copy/scan_in* $copy/scan_out*"] { get_full_name $pin }]] {
      set line {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
          lappend missing "$pin $delay"
          set slack($delay) none
          continue
        }
        set slack($delay) [format %.1f [get_property $path slack]]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
      }
      if {[info exists from]} {
        lappend hops [format "%-22s %-36s %-64s %9s %9s" $pin $from $to $slack(max) $slack(min)]
        unset from to
      }
    }
  }
  set file [open [setting TARGETS_HOPS] w]
  puts $file [join $hops \n]
  close $file
  puts [join $hops \n]
  result hops/$scene [expr {[llength $missing] == 0 && [llength $hops] > 2}] [expr {[llength $missing] ? \
    "no path through [lindex $missing 0]" : "[expr {[llength $hops] - 2}] scan ports of the partitions timed"}]
}

# FAILING PATHS
foreach delay {max min} {
  if {[info exists worst_slack($delay)] && $worst_slack($delay) < 0} {
    report_checks -path_delay $delay -slack_max 0 -group_path_count 3 -digits 1
  }
}
exit [expr {$failures ? 1 : 0}]
