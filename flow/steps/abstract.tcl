source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

# The views are written at one corner per session, from constraints without the driving cells,
# because a driving cell would be counted into every arc of the timing model.
load_clocked_stage
read_spef [flow_setting FLOW_SPEF]

# The views stand in for the netlist in timers that take each input of a gate on its own, also where two
# inputs carry one signal. The view settings have the session time the design that way, because the model
# would otherwise ask more hold than the netlist behind a gate with tied inputs.
source [flow_setting FLOW_VIEW_HOOKS]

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

# GENERATED CLOCK LAUNCHES
# On an output that a clock input and a clock generated from it both launch, the model writer keeps the
# clock input's arcs alone. The top's AXI4-Lite readies, valids and response codes so kept the late
# cfg_rst_n_q path on core_clk and lost the earlier slice registers on cfg_clk. A second model, written
# with the clock inputs' own launches cut, holds the generated clocks' arcs. Its tables are merged into
# the first model's, the lower value at each point for an early arc and the higher for a late one,
# because a timer reads only the first of two arcs with the same pins, edge and sdf_cond.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc liberty_templates {text} {
  set templates {}
  foreach {-> name body} [regexp -all -inline {\n  lu_table_template\((\w+)\) \{([^\}]*)\}} $text] {
    dict set templates $name $body
  }
  return $templates
}

# Start and end of each pin's group
proc pin_blocks {text} {
  set blocks {}
  set at 0
  while {[set at [string first "\n    pin(\"" $text $at]] >= 0} {
    set name_end [string first "\")" $text $at]
    set close [string first "\n    \}" $text $at]
    dict set blocks [string range $text [expr {$at + 10}] [expr {$name_end - 1}]] [list $at $close]
    set at $close
  }
  return $blocks
}

# Start and end of each clocked arc of a pin, by related pin, edge and side. The early arc has an sdf_cond.
proc clocked_arcs {block} {
  set arcs {}
  set at 0
  while {[set at [string first "\n      timing() \{" $block $at]] >= 0} {
    set close [expr {[string first "\n      \}" $block $at] + 7}]
    set arc [string range $block $at $close]
    if {[regexp {related_pin : "([^"]+)";\s+timing_type : ((?:rising|falling)_edge);} $arc -> related type]} {
      set side [expr {[string match {*sdf_cond :*} $arc] ? "early" : "late"}]
      dict set arcs "$related $type $side" [list $at $close]
    }
    set at $close
  }
  return $arcs
}

# The variables of a table template, and the index along each of its axes
proc table_axes {template} {
  set variables [regexp -all -inline {variable_\d : \w+;} $template]
  set axes [lmap {-> index} [regexp -all -inline {index_\d\("([^"]*)"\)} $template] {split $index ,}]
  return [list $variables $axes]
}

proc interpolate {index values x} {
  if {[llength $index] == 1} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $index] - 2 && $x > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# A table's values at each point of another table's index, the lower of the two for an early arc and the
# higher for a late one. The other table is read between its own points by linear interpolation, since
# the writer chooses the load points of each arc by itself.
proc merged_values {own own_template other other_template side} {
  lassign [table_axes $own_template] variables axes
  lassign [table_axes $other_template] other_variables other_axes
  if {$variables ne $other_variables} {
    error "tables over $variables and over $other_variables cannot be merged"
  }
  # A table of one index is one row along it.
  if {[llength $axes] == 1} {
    set axes [list 0 [lindex $axes 0]]
    set other_axes [list 0 [lindex $other_axes 0]]
  }
  set other_rows [lmap {-> row} [regexp -all -inline {"([^"]*)"} $other] {split $row ,}]
  set rows {}
  foreach {-> row} [regexp -all -inline {"([^"]*)"} $own] x [lindex $axes 0] {
    set merged {}
    foreach value [split $row ,] y [lindex $axes 1] {
      set column [lmap other_row $other_rows {interpolate [lindex $other_axes 1] $other_row $y}]
      set point [format %.2f [interpolate [lindex $other_axes 0] $column $x]]
      if {$side eq "early" ? $point < $value : $point > $value} {
        set value $point
      }
      lappend merged $value
    }
    lappend rows "\"[join $merged ,]\""
  }
  return [join $rows ",\\\n "]
}

proc merged_arc {own other own_templates other_templates side} {
  set pattern {(\w+)\((\w+)\) \{\n values\(([^;]*)\);}
  set tables {}
  foreach {-> kind template values} [regexp -all -inline $pattern $other] {
    dict set tables $kind [list [dict get $other_templates $template] $values]
  }
  set edits {}
  foreach {-> kind template values} [regexp -all -indices -inline $pattern $own] {
    set kind [string range $own {*}$kind]
    if {![dict exists $tables $kind]} {
      error "the second timing model has no $kind table in an arc of the first"
    }
    lassign [dict get $tables $kind] other_template other_values
    lappend edits [list {*}$values [merged_values [string range $own {*}$values] \
      [dict get $own_templates [string range $own {*}$template]] $other_values $other_template $side]]
  }
  foreach edit [lreverse $edits] {
    set own [string replace $own {*}$edit]
  }
  return $own
}

proc add_generated_launches {model} {
  set inputs [get_clocks -quiet -filter "is_generated == false"]
  if {[llength $inputs] == [llength [all_clocks]]} return
  set launches [file rootname $model]_launches.lib
  set_false_path -from $inputs
  write_timing_model -library_name launches $launches
  set text [read_text $model]
  set other [read_text $launches]
  file delete $launches

  set own_templates [liberty_templates $text]
  set other_templates [liberty_templates $other]
  set own_blocks [pin_blocks $text]
  set note "\n      /* Merged with the arcs of generated clock launches by flow/steps/abstract.tcl. */"
  set edits {}
  dict for {name range} [pin_blocks $other] {
    lassign [dict get $own_blocks $name] start close
    set block [string range $text $start $close]
    set own_arcs [clocked_arcs $block]
    set other_block [string range $other {*}$range]
    set merges {}
    dict for {key place} [clocked_arcs $other_block] {
      if {![dict exists $own_arcs $key]} {
        error "the timing model has no arc $key on $name to merge the generated clocks' arc into"
      }
      lassign [dict get $own_arcs $key] first last
      set mine [string range $block $first $last]
      set merged [merged_arc $mine [string range $other_block {*}$place] $own_templates $other_templates [lindex $key 2]]
      if {$merged ne $mine} {
        lappend merges [list $first $last "$note$merged"]
      }
    }
    if {![llength $merges]} continue
    foreach merge [lsort -integer -decreasing -index 0 $merges] {
      set block [string replace $block {*}$merge]
    }
    lappend edits [list $start $close $block $name]
  }
  if {![llength $edits]} return

  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    set text [string replace $text {*}[lrange $edit 0 2]]
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
  puts "generated clock launches: arcs merged on [join [lsort [lmap edit $edits {lindex $edit 3}]] {, }]"
}

add_generated_launches $model
