# CELLS
# Fillers and decaps fill the rows after routing and count neither as cells nor as used area.
proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

proc report_cell_summary {} {
  set cells 0
  set registers 0
  set gates 0
  set macros 0
  set taps 0
  set fillers 0
  set area 0.0
  set flavours [dict create R 0 L 0 SL 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    if {[is_filler $master]} {
      incr fillers
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_register $inst]} {
      incr registers
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts [format "cells            %d" $cells]
  puts [format "registers        %d" $registers]
  puts [format "clock_gates      %d" $gates]
  puts [format "macros           %d" $macros]
  puts [format "taps             %d" $taps]
  puts [format "fillers          %d" $fillers]
  puts [format "cell_area_um2    %.1f" $area]
  foreach flavour {R L SL} {
    set count [dict get $flavours $flavour]
    puts [format "share_%-10s %.1f %%" ${flavour}VT [expr {$cells > 0 ? 100.0 * $count / $cells : 0}]]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area > 0} {
    puts [format "core_area_um2    %.1f" $core_area]
  }
}

proc report_utilization {} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
  }
  puts [format "utilization      %.1f %% of %.1f um2 (cells, taps and macros)" [expr {100.0 * $used / $core_area}] $core_area]
}

# TIMING
proc clock_slack {clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $worst $total $count]
}

proc hold_slack {clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set count 0
  foreach path [find_timing_paths -path_delay min -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return [list $worst $count]
}

proc report_clock_slack {} {
  puts [format "%-14s %10s %12s %10s %10s %10s" clock wns_ps tns_ps failing hold_ps failing]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_slack $name] worst total count
    lassign [hold_slack $name] hold hold_count
    set worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    set hold [expr {$hold eq "" ? "none" : [format %.1f $hold]}]
    puts [format "%-14s %10s %12.1f %10d %10s %10d" $name $worst $total $count $hold $hold_count]
  }
}

# Logic levels count the cells that a path passes, less the repeaters that placement and repair put on long
# wires; the wire share is the part of the data arrival spent on nets and on those repeaters.
proc is_repeater {pin} {
  set inst [get_full_name [get_property $pin instance]]
  return [regexp {^(max_length|load_slew|wire|rebuffer|split)[0-9]} $inst]
}

proc path_profile {path} {
  set levels 0
  set wire 0.0
  set previous ""
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
        set wire [expr {$wire + $step}]
      } elseif {[is_repeater $pin]} {
        set wire [expr {$wire + $step}]
      } else {
        incr levels
      }
    }
    set previous $arrival
  }
  set data [expr {$previous - [get_property [lindex $points 0] arrival]}]
  return [list [expr {max(0, $levels - 1)}] $wire $data]
}

proc report_worst_paths {count} {
  puts [format "%-10s %8s %6s %6s  %s" clock slack_ps levels wire startpoint/endpoint]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count $count -endpoint_path_count 1] {
      lassign [path_profile $path] levels wire data
      set share [expr {$data > 0 ? 100.0 * $wire / $data : 0}]
      puts [format "%-10s %8.1f %6d %5.0f%%  %s" $name [get_property $path slack] $levels $share [get_full_name [get_property $path startpoint]]]
      puts [format "%-10s %8s %6s %6s  %s" "" "" "" "" [get_full_name [get_property $path endpoint]]]
    }
  }
}

proc report_stage_timing {name} {
  tee -quiet -file $::flow_reports/${name}_clocks.txt report_clock_slack
  tee -quiet -file $::flow_reports/${name}_worst.txt [list report_worst_paths 10]
  tee -quiet -file $::flow_reports/${name}_paths.txt [list report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pin} -digits 1]
  puts [exec cat $::flow_reports/${name}_clocks.txt]
}

# CLOCK TREE
proc report_clock_tree {name} {
  tee -quiet -file $::flow_reports/${name}_clock_tree.txt report_clock_latency
  tee -quiet -append -file $::flow_reports/${name}_clock_tree.txt report_clock_skew
}

# The router's markers left at the end of detailed routing; the count goes to the stage's report.
proc check_route_markers {file {report route_markers.txt}} {
  set count 0
  if {[file exists $file]} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
      error "the router's marker file $file has lines that are not read"
    }
  }
  write_report $report "router markers $count\n"
}

# CLOCK GROUPS
# The propagated clock arrival at the register and macro clock pins, taken midway between early and late, by group
# and at each corner of the session. At the top each bank's update-loop registers, SRAM clock pins and other sinks
# are kept apart, and offsets count from the mean of the level's unscheduled core_clk sinks: its own registers
# outside the loops, since the partitions' registers lie behind their timing views here.
set clock_group_banks {u_bank0 u_bank1 u_bank2 u_bank3}
set clock_group_loops u_update.loop_*

proc clock_pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) "
  set at [string first $head $text]
  if {$at >= 0 && [regexp {^r (\S+):(\S+) f (\S+):(\S+)} [string range $text [expr {$at + [string length $head]}] end] \
      -> rise_early rise_late fall_early fall_late]} {
    # A sink behind an inverted clock takes the falling transition of the rising edge.
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late [expr {($early + $late) / 2.0}]]
      }
    }
  }
  error "clock groups: no arrival of $clock at [get_full_name $pin] in scene $scene"
}

proc clock_group_stats {values} {
  set names [dict keys $values]
  set first [lindex $names 0]
  set earliest $first
  set latest $first
  set total 0.0
  dict for {name value} $values {
    set total [expr {$total + $value}]
    if {$value < [dict get $values $earliest]} {
      set earliest $name
    }
    if {$value > [dict get $values $latest]} {
      set latest $name
    }
  }
  return [dict create count [llength $names] mean [expr {$total / [llength $names]}] \
    min [dict get $values $earliest] max [dict get $values $latest] earliest $earliest latest $latest]
}

# Every pin that still carries a clock latency of its own is timed as ideal there. The constraints are written out
# and read back, because no query returns the latencies that the session holds.
proc ideal_latency_pins {} {
  set handle [file tempfile path clock_groups.sdc]
  close $handle
  write_sdc $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  if {![regexp {create_(generated_)?clock} $text]} {
    error "clock groups: the constraints written by write_sdc hold no clock, so their latencies cannot be read"
  }
  set names {}
  foreach line [split $text \n] {
    if {![string match set_clock_latency* $line]} {
      continue
    }
    set found 0
    foreach {match braced bare} [regexp -all -inline {\[get_pins (?:\{([^\}]*)\}|(\S+?))\]} $line] {
      lappend names {*}[string trim "$braced $bare"]
      set found 1
    }
    if {!$found && ![regexp {\[get_(clocks|ports) } [regsub {^set_clock_latency.*?-clock \[get_clocks [^\]]*\]} $line {}]]} {
      error "clock groups: the latency line '$line' is not understood"
    }
  }
  return [lsort -unique $names]
}

proc report_clock_groups {name} {
  set level $::flow_level
  set top [expr {$level eq "rcc_top"}]

  # CORNERS
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  set labels [dict create slow SS fast FF]
  set corners {}
  foreach scene $scenes {
    lappend corners $scene [expr {[dict exists $labels $scene] ? [dict get $labels $scene] : $scene}]
  }

  # SINKS
  set generators [dict create]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only] {
          dict set generators [get_full_name $cell] 1
        }
      }
    }
  }
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set instance [get_full_name $cell]
    if {[string match ICG* $master] || [string match fakeregfile_* $master] || [get_property $cell is_macro]} {
      continue
    }
    set kind [expr {[dict exists $generators $instance] ? "divider" : "register"}]
    dict set sinks [get_full_name $pin] [list $kind $pin]
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] [list sram $pin]
    }
  }
  foreach cell [get_cells -quiet -filter "is_macro == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] [list partition $pin]
    }
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] [list gate $pin]
    }
  }

  # GROUPS
  # Each sink goes to one group of its clock; arrivals are kept by corner.
  set groups [dict create]
  set arrivals [dict create]
  dict for {pin_name entry} $sinks {
    lassign $entry kind pin
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1} {
      error "clock groups: $pin_name has the clocks '$clocks', for one"
    }
    set clock [lindex $clocks 0]
    set instance [file dirname $pin_name]
    set group ""
    if {$kind eq "register" && $top && $clock eq "core_clk"} {
      foreach bank $::clock_group_banks {
        if {[string match $bank.$::clock_group_loops $instance]} {
          set group "$bank loop"
        } elseif {[string match $bank.* $instance]} {
          set group "$bank other"
        }
      }
      if {$group eq "" && [string first . $instance] > 0} {
        set group "top [lindex [split $instance .] 0]"
      } elseif {$group eq ""} {
        set group "top registers"
      }
    } elseif {$kind eq "sram" && $top} {
      set group "[lindex [split $instance .] 0] sram"
    } elseif {$kind eq "register"} {
      set group "$clock sinks"
    } else {
      set group "$clock $kind"
    }
    dict lappend groups $group $pin_name
    foreach {scene corner} $corners {
      set arrival [clock_pin_arrival $pin $clock $scene]
      dict set arrivals $corner $pin_name $arrival
    }
    dict set arrivals clock $pin_name $clock
  }

  # EXPECTED GROUPS
  set missing {}
  if {$top} {
    foreach bank $::clock_group_banks {
      foreach part {loop sram other} {
        if {![dict exists $groups "$bank $part"]} {
          lappend missing "$bank $part"
        }
      }
    }
    if {![llength [dict filter $groups key {top *}]]} {
      lappend missing "other top core_clk sinks"
    }
    foreach group {{cfg_clk sinks} {core_clk partition}} {
      if {![dict exists $groups $group]} {
        lappend missing $group
      }
    }
    # cfg_clk comes from a divider register or from a clock gate.
    if {![dict exists $groups {core_clk divider}] && ![dict exists $groups {core_clk gate}]} {
      lappend missing "core_clk divider or gate"
    }
  } else {
    foreach clock [all_clocks] {
      set clock [get_full_name $clock]
      if {![get_property [get_clocks $clock] is_virtual] && ![dict exists $groups "$clock sinks"]} {
        lappend missing "$clock sinks"
      }
    }
  }
  if {[llength $missing]} {
    error "clock groups: no sinks in [join $missing {, }] at $level"
  }

  # REPORT
  set text "clock groups of $level at $name\n"
  if {[llength $scenes] == 1} {
    append text "one corner in this session (scene [lindex $scenes 0]); only its figures are given\n"
  } else {
    append text "corners: [join [lmap {scene corner} $corners {string cat $corner " (" $scene ")"}] {, }]\n"
  }
  append text "arrival: the propagated clock arrival at the pin, midway between early and late (ps)\n"
  if {!$top} {
    append text "the bank groups apply at rcc_top only\n"
  }
  set unscheduled_groups [lsort -dictionary [concat [dict keys [dict filter $groups key {* other}]] \
    [dict keys [dict filter $groups key {top *}]]]]
  foreach {scene corner} $corners {
    set mid [dict create]
    dict for {pin arrival} [dict get $arrivals $corner] {
      dict set mid $pin [lindex $arrival 2]
    }
    append text "\n[string toupper $corner]\n"
    if {$top} {
      set unscheduled [dict create]
      foreach group $unscheduled_groups {
        foreach pin [dict get $groups $group] {
          dict set unscheduled $pin [dict get $mid $pin]
        }
      }
      set base [clock_group_stats $unscheduled]
      set reference [dict get $base mean]
      append text [format "%-26s %6s %9s %9s %9s %10s\n" group sinks mean_ps min_ps max_ps offset_ps]
      foreach bank $::clock_group_banks {
        foreach part {loop sram other} {
          set stats [clock_group_stats [clock_group_values $mid [dict get $groups "$bank $part"]]]
          append text [clock_group_row "$bank $part" $stats $reference]
        }
      }
      set top_pins {}
      foreach group [lsort -dictionary [dict keys [dict filter $groups key {top *}]]] {
        set stats [clock_group_stats [clock_group_values $mid [dict get $groups $group]]]
        append text [clock_group_row "  $group" $stats $reference]
        lappend top_pins {*}[dict get $groups $group]
      }
      set stats [clock_group_stats [clock_group_values $mid $top_pins]]
      append text [clock_group_row "top other, all" $stats $reference]
      append text [clock_group_row "unscheduled core_clk" $base $reference]
      set cfg [clock_group_stats [clock_group_values $mid [dict get $groups {cfg_clk sinks}]]]
      append text [clock_group_row "cfg_clk sinks" $cfg $reference]
      foreach group {{core_clk divider} {core_clk gate}} {
        if {[dict exists $groups $group]} {
          set stats [clock_group_stats [clock_group_values $mid [dict get $groups $group]]]
          append text [clock_group_row $group $stats $reference]
        }
      }
      append text [format "%s balance: cfg_clk sinks %+.1f ps from the unscheduled core_clk sinks on average\n" $corner \
        [expr {[dict get $cfg mean] - $reference}]]
      append text [format "%s skew at unscheduled core_clk sinks: %.1f ps over %d sinks, %.1f ps at %s, %.1f ps at %s\n" \
        $corner [expr {[dict get $base max] - [dict get $base min]}] [dict get $base count] [dict get $base min] \
        [dict get $base earliest] [dict get $base max] [dict get $base latest]]
    } else {
      foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        if {![dict exists $groups "$clock sinks"]} {
          continue
        }
        set stats [clock_group_stats [clock_group_values $mid [dict get $groups "$clock sinks"]]]
        append text [format "%s %s: %d sinks, mean %.1f ps, skew %.1f ps, %.1f ps at %s, %.1f ps at %s\n" $corner $clock \
          [dict get $stats count] [dict get $stats mean] [expr {[dict get $stats max] - [dict get $stats min]}] \
          [dict get $stats min] [dict get $stats earliest] [dict get $stats max] [dict get $stats latest]]
      }
    }
    set pins [lsort -dictionary [concat {*}[dict values [dict filter $groups key {* partition}]]]]
    if {[llength $pins]} {
      append text [format "%-26s %-12s %9s %9s %9s\n" "partition pin" clock early_ps late_ps arrival_ps]
      foreach pin $pins {
        lassign [dict get $arrivals $corner $pin] early late middle
        append text [format "%-26s %-12s %9.1f %9.1f %9.1f\n" $pin [dict get $arrivals clock $pin] $early $late $middle]
      }
    }
  }

  # IDEAL LATENCIES
  set held [ideal_latency_pins]
  set flagged {}
  foreach pin $held {
    if {[dict exists $sinks $pin] && [lindex [dict get $sinks $pin] 0] in {sram divider gate} ||
        [string match *.$::clock_group_loops [file dirname $pin]]} {
      lappend flagged $pin
    }
  }
  append text "\npins with a clock latency of their own: [llength $held]"
  append text [expr {[llength $held] ? " ([join $held {, }])\n" : "\n"}]
  append text "of them scheduled sinks, clock gates or dividers: [llength $flagged]\n"
  write_report ${name}_clock_groups.txt $text
  if {[llength $flagged]} {
    error "clock groups: [llength $flagged] scheduled sinks, clock gates or dividers are timed with an ideal latency: [join $flagged {, }]"
  }
}

proc clock_group_values {arrivals pins} {
  set values [dict create]
  foreach pin $pins {
    dict set values $pin [dict get $arrivals $pin]
  }
  return $values
}

proc clock_group_row {label stats reference} {
  return [format "%-26s %6d %9.1f %9.1f %9.1f %+10.1f\n" $label [dict get $stats count] [dict get $stats mean] \
    [dict get $stats min] [dict get $stats max] [expr {[dict get $stats mean] - $reference}]]
}
