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

# FAILING PATHS
foreach delay {max min} {
  if {[info exists worst_slack($delay)] && $worst_slack($delay) < 0} {
    report_checks -path_delay $delay -slack_max 0 -group_path_count 3 -digits 1
  }
}
exit [expr {$failures ? 1 : 0}]
