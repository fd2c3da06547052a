source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

# The views are written at one corner per session, from constraints without the driving cells,
# because a driving cell would be counted into every arc of the timing model.
load_clocked_stage
read_spef [flow_setting FLOW_SPEF]

if {[info exists ::env(FLOW_LEF)] && $::env(FLOW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_LEF)
}
set model [flow_setting FLOW_OUT]
write_timing_model -library_name ${flow_level}_[flow_setting FLOW_CORNER] $model

# FORWARDED CLOCKS
# The timing model has no arc on an output that carries a generated clock, since the clock network
# there is no data path. Such an output gets a rising-edge arc from the clock input that it follows,
# measured here on the routed layout at this corner. Like the model's other delay arcs it is written
# without derates, which the reading session applies.
proc clock_input_behind {pin} {
  set roots [lmap clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    get_full_name [lindex [get_property $clock sources] 0]
  }]
  set frontier [list $pin]
  set seen {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach start [get_fanin -to $frontier -flat -startpoints_only] {
      set name [get_full_name $start]
      if {$name in $seen} continue
      lappend seen $name
      if {$name in $roots} {
        return $name
      }
      # The walk stops at a register's clock pin, such as a divider's, and goes on from the net that drives it.
      if {![get_property $start is_port]} {
        lappend next [get_nets -of_objects $start]
      }
    }
    set frontier $next
  }
  error "no clock input drives the forwarded clock at $pin"
}

# The rise and fall times of a clock's own waveform. A gated clock such as cfg_clk falls a
# core_clk half period after its rise, not at half its own period.
proc clock_waveform {clock} {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_properties $name]
  foreach line [split $text \n] {
    if {[llength $line] >= 4 && [lindex $line 0] eq $name} {
      lassign $line -> period rise fall
      if {[string is double -strict $rise] && [string is double -strict $fall]} {
        return [list $rise $fall]
      }
    }
  }
  error "no waveform of $name in the clock report"
}

# Early and late arrival of each edge at the port, in ps from the ideal time of that edge.
proc forwarded_arrivals {port clock} {
  with_output_to_variable text [list report_arrival -digits 4 $port]
  set waveform [clock_waveform $clock]
  set found {}
  set name [get_name $clock]
  foreach edge {rise fall} pattern [list "\\($name \\^\\) r (\\S+):(\\S+)" "\\($name v\\) r \\S+ f (\\S+):(\\S+)"] offset $waveform {
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "no $edge arrival of $name at [get_full_name $port]"
    }
    dict set found $edge [list [expr {$early - $offset}] [expr {$late - $offset}]]
  }
  return $found
}

proc liberty_values {values} {
  return "values(\"[join [lmap value $values {format %.2f $value}] ,]\");"
}

proc forwarded_arc {port clock related loads} {
  set early {}
  set late {}
  foreach load $loads {
    set_load -pin_load $load $port
    set arrivals [forwarded_arrivals $port $clock]
    foreach edge {rise fall} {
      dict lappend early $edge [lindex [dict get $arrivals $edge] 0]
      dict lappend late $edge [lindex [dict get $arrivals $edge] 1]
      dict lappend early ${edge}_slew [get_property $port actual_${edge}_transition_min]
      dict lappend late ${edge}_slew [get_property $port actual_${edge}_transition_max]
    }
  }
  set text ""
  foreach group [list $early $late] condition {"\n        sdf_cond : \"1'b1\";" ""} {
    append text "\n      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;$condition"
    foreach edge {rise fall} {
      append text "\n        cell_$edge\(forwarded_clock_load\) \{\n [liberty_values [dict get $group $edge]]\n        \}"
      append text "\n        ${edge}_transition\(forwarded_clock_load\) \{\n [liberty_values [dict get $group ${edge}_slew]]\n        \}"
    }
    append text "\n      \}"
  }
  return $text
}

proc add_forwarded_clocks {model} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
        lappend ports [list $source $clock]
      }
    }
  }
  if {![llength $ports]} return

  set handle [open $model]
  set text [read $handle]
  close $handle
  unset_timing_derate
  set loads {0.5 2.88 11.52 46.08 92.16}
  foreach entry $ports {
    lassign $entry port clock
    set name [get_full_name $port]
    set related [clock_input_behind $port]
    set head "pin(\"$name\") \{"
    set at [string first $head $text]
    if {$at < 0} {
      error "the timing model has no pin $name"
    }
    set close [string first "\n    \}" $text $at]
    set arc [forwarded_arc $port $clock $related $loads]
    set note "\n      /* Forwarded clock [get_name $clock]: arc from $related measured on the routed layout by flow/steps/abstract.tcl, not by the model writer. */"
    set text [string replace $text $close $close "$note$arc\n"]
    puts "forwarded clock [get_name $clock] at $name: arc from $related added"
  }
  set template "  lu_table_template(forwarded_clock_load) \{\n    variable_1 : total_output_net_capacitance;\n    index_1(\"[join $loads ,]\");\n  \}\n"
  set cell [string first "\n  cell (" $text]
  set text "[string range $text 0 $cell]$template[string range $text [expr {$cell + 1}] end]"

  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
}

add_forwarded_clocks $model
