source [file join [file dirname [info script]] load_flat.tcl]

set mode [setting TARGETS_MODE]
set scene "$mode/$target_corner"
set table_file [setting TARGETS_TABLE]
if {$target_level ne "rcc_top"} {
  stop inputs "the plane window is measured on rcc_top only"
}

# PARASITICS
lassign [unannotated_nets] count examples
result parasitics/$scene [expr {$count == 0}] [expr {$count == 0 ? "every loaded net annotated" : \
  $count > 0 ? "$count loaded nets without parasitics: $examples" : "the annotation report was not read: $examples"}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The worst path of a group, read at once, because the next search frees its path ends.
proc worst_path {delay from to} {
  set end [lindex [find_timing_paths -path_delay $delay -from $from -to $to] 0]
  if {$end eq ""} {
    return {}
  }
  set path [$end path]
  return [dict create slack [ps [$end slack]] start [ps [[$path start_path] arrival]] arrival [ps [$end data_arrival_time]] \
    clock [ps [$end target_clk_delay]] margin [ps [$end margin]] from [[$path start_path] pin] to [$end pin]]
}

# The worst path must carry no pessimism credit, because the chip's own launch or capture shares no clock path
# with the block's, and the window is only a shift of the slack when that holds.
proc path_report {label delay worst} {
  set from [get_full_name [dict get $worst from]]
  set to [get_full_name [dict get $worst to]]
  # The command is passed as a list, because with_output_to_variable runs it in its own scope.
  with_output_to_variable text [list report_checks -path_delay $delay -from [dict get $worst from] -to [dict get $worst to] -digits 3]
  if {![regexp {\n\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit]} {
    result credit/$label/$::scene 0 "no pessimism line in the $delay report from $from to $to"
  } elseif {$credit != 0} {
    result credit/$label/$::scene 0 "$credit ps of pessimism credit on the $delay path from $from to $to"
  }
  return $text
}

# The input delay of the reported path, which is the chip's share.
proc external_delay {label text} {
  if {![regexp {\n\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+input external delay} $text -> delay]} {
    stop parse/$label/$::scene "no input external delay in the report:\n$text"
  }
  return $delay
}

# PORT GROUPS
# Times count from the plane clock's edge at the pin. For inputs, earliest and latest bound the arrival at the
# port that meets hold and setup. For outputs they are the data's own arrival there. The chip's clock columns
# bound its launching or capturing register's clock when the chip's share of the path is the budget.
set table [list "$target_level, plane ports in $mode mode at $target_corner (ps from the plane clock edge at the pin)" \
  [format "%-12s %-9s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
    clock group ports mean ref_min ref_max hold setup budget earliest latest clock_min clock_max]]
for {set plane 0} {$plane < 4} {incr plane} {
  set clock [get_clocks -quiet plane_clk$plane]
  if {$clock eq ""} {
    stop inputs "no clock plane_clk$plane"
  }
  set mean [mean_clock_arrival plane_clk$plane]
  set plane_chains [lmap chain {0 1 2 3 4} { string cat "scan_in\[" [expr {10 * $plane + $chain}] "\]" }]
  set groups [dict create \
    data [list input "plane_valid$plane plane_data$plane*"] \
    scan_in [list input $plane_chains] \
    link [list output "plane_credit$plane plane_link_up$plane"] \
    scan_out [list output [string map {scan_in scan_out} $plane_chains]]]
  dict for {group entry} $groups {
    lassign $entry direction names
    set label plane_clk$plane/$group
    set ports [get_ports -quiet $names]
    if {[llength $ports] == 0} {
      result paths/$label/$scene 0 "no port matches $names"
      continue
    }

    # Every port of the group must be timed against some clock.
    set untimed {}
    foreach port $ports {
      foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend untimed "[get_full_name $port] ($property $slack)"
        }
      }
    }
    if {[llength $untimed] > 0} {
      result paths/$label/$scene 0 "[llength $untimed] untimed: [lrange $untimed 0 3]"
      continue
    }

    foreach delay {min max} {
      set group_path($delay) [expr {$direction eq "input" ? [worst_path $delay $ports $clock] : [worst_path $delay $clock $ports]}]
    }
    if {[llength $group_path(min)] == 0 || [llength $group_path(max)] == 0} {
      result paths/$label/$scene 0 "no [expr {[llength $group_path(max)] ? "hold" : "setup"}] path within plane_clk$plane"
      continue
    }
    set hold [dict get $group_path(min) slack]
    set setup [dict get $group_path(max) slack]
    foreach delay {min max} {
      set path_text($delay) [path_report $label $delay $group_path($delay)]
    }

    if {$direction eq "input"} {
      foreach delay {min max} {
        set port_arrival($delay) [dict get $group_path($delay) start]
        set share($delay) [external_delay $label $path_text($delay)]
        set reference_arrival($delay) [expr {$port_arrival($delay) - $share($delay)}]
      }
      set earliest [expr {$port_arrival(min) - $hold}]
      set latest [expr {$port_arrival(max) + $setup}]
      set clock_min [expr {$earliest - $share(min)}]
      set clock_max [expr {$latest - $share(max)}]
    } else {
      # The output budget counts from the reference's late arrival for setup and its early one for hold.
      set reference_arrival(min) [dict get $group_path(min) clock]
      set reference_arrival(max) [dict get $group_path(max) clock]
      set share(max) [dict get $group_path(max) margin]
      set earliest [dict get $group_path(min) arrival]
      set latest [dict get $group_path(max) arrival]
      set clock_min [expr {$reference_arrival(max) - $setup}]
      set clock_max [expr {$reference_arrival(min) + $hold}]
    }
    lappend table [format "%-12s %-9s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" plane_clk$plane $group \
      [llength $ports] $mean $reference_arrival(min) $reference_arrival(max) $hold $setup $share(max) $earliest $latest $clock_min $clock_max]
    result window/$label/$scene [expr {$clock_min <= $clock_max}] \
      [format "chip clock from %.1f to %.1f ps after the pin edge" $clock_min $clock_max]
  }
}

set file [open $table_file w]
puts $file [join $table \n]
close $file
puts [join $table \n]
exit [expr {$failures ? 1 : 0}]
