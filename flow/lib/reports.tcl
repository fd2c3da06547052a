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
