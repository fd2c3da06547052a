source [file join [file dirname [info script]] load_flat.tcl]

set mode [setting TARGETS_MODE]
set scene "$mode/$target_corner"
set table_file [setting TARGETS_TABLE]

# PARTITION CROSSINGS
# The partition's own SDC bounds its FIFO crossings, and the top's SDC leaves them to it. The flat run repeats
# those bounds for every copy, since the timer would otherwise take each crossing for a synchronous path.
if {$target_level eq "rcc_top"} {
  set plane_clocks [get_clocks plane_clk*]
  set core_clock [get_clocks core_clk]
  set core_first_stages [get_pins -hierarchical {*u_write_sync*stage1_q*/D *u_plane_reset_sync*stage1_q*/D *u_link_sync*stage1_q*/D}]
  set storage [get_cells -hierarchical *u_fifo*g_entry*entry_q*]
  set plane_first_stages [get_pins -hierarchical {*u_read_sync*stage1_q*/D *u_core_halt_sync*stage1_q*/D}]
  foreach name {plane_clocks core_first_stages storage plane_first_stages} {
    if {[llength [set $name]] == 0} {
      stop inputs "the partition crossings find no $name"
    }
  }
  foreach {from to} [list $plane_clocks $core_first_stages $storage $core_clock $core_clock $plane_first_stages] {
    set_max_delay 1111.111 -ignore_clock_latency -from $from -to $to
    set_false_path -hold -from $from -to $to
  }
}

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
