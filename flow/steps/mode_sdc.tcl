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
# With the kit's Liberty, a clock gate whose test pin is held at 1 passes no rising edge, and the registers behind it
# go untimed. Where the constraints leave scan_en free, as shift does, it is timed to every scan flop and clock gate,
# so an enable pin held there means that they are wrong.
set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]
set scan_en_free [expr {[sta::pin_sim_logic_value [lindex $port_loads 0]] ni {0 1}}]
# A gate that starts a clock of its own, as cfg_clk's does, has that clock defined on its output, and its test pin
# takes test_mode, not scan_en; test_mode holds such a gate open in shift.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set held_pins {}
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set value [sta::pin_sim_logic_value $pin]
  if {[string match ICG* $master] && "[get_full_name $cell]/GCLK" in $clock_sources && \
      [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "direction == output"]] ni {0 1}} {
    continue
  }
  if {($scan_en_free && $value in {0 1}) || ([string match ICG* $master] && $value eq "1")} {
    lappend held_pins [get_full_name $pin]
  }
}
if {[llength $held_pins]} {
  error "[llength $held_pins] scan enable pins are held by [flow_setting FLOW_SDC], among them [lrange $held_pins 0 2]"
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

set file [open $out w]
puts -nonewline $file $text
close $file
