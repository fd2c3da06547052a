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
# behind it go untimed. A port held at 1 that reaches such a pin is held on its other loads instead, and the
# gates' test pins are left free. They have no input delay, so of the gates only the enable checks are timed.
proc held_loads {port} {
  set loads {}
  foreach net [held_tree_nets [list $port]] {
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|INV)} $master]} {
        continue
      }
      set gate [expr {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "SE"}]
      lappend loads [list [get_full_name $pin] $gate [sta::pin_sim_logic_value $pin]]
    }
  }
  return $loads
}

set moved {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [sta::pin_sim_logic_value $pin] ne "1"} {
    continue
  }
  set loads [held_loads $name]
  set gates [lsearch -all -inline -index 1 $loads 1]
  if {![llength $gates]} {
    continue
  }
  set held [lsearch -all -inline -index 1 $loads 0]
  foreach value {0 1} {
    set pins [lmap load [lsearch -all -inline -index 2 $held $value] {lindex $load 0}]
    if {[llength $pins]} {
      lappend moved [list $name $value $pins]
    }
  }
  if {[llength [lsearch -all -index 2 $held X]]} {
    error "$name is held at 1, but some of its loads are not constant"
  }
  unset_case_analysis $port
  puts "held test enable: $name held on [llength $held] loads instead, [llength $gates] clock gates left free"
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

# The moved case analysis goes at the end, one command a port and value with its reason above.
foreach entry $moved {
  lassign $entry name value pins
  append text "\n# $name is held on each of its loads but the clock gates' test pins. Held at 1 there, a gate passes\n"
  append text "# no rising edge with the kit's Liberty and leaves its registers untimed.\n"
  append text "set_case_analysis $value \[get_pins \{ \\\n"
  foreach pin [lsort -dictionary $pins] {
    append text "  $pin \\\n"
  }
  append text "\}\]\n"
}
set file [open $out w]
puts -nonewline $file $text
close $file
