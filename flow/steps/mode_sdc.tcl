source flow/lib/flow.tcl
source flow/$flow_level/setup.tcl

# The constraints of one mode as the timer reads them on the routed layout. The slow and the fast corner are
# both loaded and the wires are read before the constraints, so that each port budget names the register
# nearest the mean clock arrival at both corners and one file serves both.
flow_setting FLOW_FAST_LIBS
read_libraries
read_db [flow_setting FLOW_IN]
set_wire_values
set spef [flow_setting FLOW_SPEF]
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# HELD TEST ENABLES
# With the kit's Liberty, a clock gate whose test pin is held at 1 passes no rising edge, and the registers
# behind it go untimed. The constraints hold scan enable on its other loads only, so a gate's test pin held
# at 1 means that they are wrong.
set held_gates {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] && [sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_gates [get_full_name $pin]
  }
}
if {[llength $held_gates]} {
  error "[llength $held_gates] clock gates have their test pin held at 1 by [flow_setting FLOW_SDC], among them [lrange $held_gates 0 2]"
}

# WRITTEN FILE
# With both corners loaded, each driving cell is written with the slow library, which a session of the fast
# corner does not have. The library is left out, so the cell is found at whichever corner is read.
set out [flow_setting FLOW_OUT]
write_sdc -no_timestamp $out
set file [open $out]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text
if {[regexp -line {^set_driving_cell .*-library } $text line]} {
  error "a driving cell still names its library: $line"
}

# The timer writes a command for each held pin, and they are gathered into one command for each value.
set held {}
foreach {line value pin} [regexp -all -line -inline {^set_case_analysis (\S+) \[get_pins \{(\S+)\}\]$} $text] {
  dict lappend held $value $pin
}
regsub -all -line {^set_case_analysis \S+ \[get_pins \{\S+\}\]\n} $text {} text
dict for {value pins} $held {
  append text "set_case_analysis $value \[get_pins \{ \\\n"
  foreach pin $pins {
    append text "  $pin \\\n"
  }
  append text "\}\]\n"
}
set file [open $out w]
puts -nonewline $file $text
close $file
