# REPORTING
proc result {item passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr ::failures
  }
}

proc stop {item text} {
  result $item 0 $text
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop inputs "$name is not given"
  }
  return $::env($name)
}

# INPUTS
set failures 0
set target_level [setting TARGETS_LEVEL]
set target_corner [setting TARGETS_CORNER]
set target_libraries [setting TARGETS_LIBS]
set target_netlists [setting TARGETS_NETLISTS]
set target_spef [setting TARGETS_SPEF]
set target_sdc [setting TARGETS_SDC]
set target_plane_spef ""
if {$target_level eq "rcc_top"} {
  set target_plane_spef [setting TARGETS_PLANE_SPEF]
} elseif {$target_level ne "rcc_plane"} {
  stop inputs "TARGETS_LEVEL must be rcc_plane or rcc_top, not '$target_level'"
}

set missing {}
foreach file [concat $target_libraries $target_netlists [list $target_spef $target_sdc] $target_plane_spef] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop inputs "missing [join $missing {, }]"
}

# DESIGN
# The kit's Liberty warns of every timing group on an output pin, and the timer of every pair of clocks without a
# common period. Both are harmless and would bury the log.
suppress_msg 1212 1010
foreach lib $target_libraries {
  read_liberty $lib
}
foreach netlist $target_netlists {
  read_verilog $netlist
}
if {![link_design $target_level]} {
  stop inputs "$target_level does not link from [join $target_netlists {, }]"
}

# PARASITICS
set target_copies [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == rcc_plane" *] { get_full_name $cell }]]
if {$target_level eq "rcc_top" && [llength $target_copies] != 4} {
  stop inputs "rcc_top holds [llength $target_copies] partitions, for 4"
}
if {[catch {read_spef $target_spef} message]} {
  stop inputs "$target_spef cannot be read: $message"
}
foreach copy $target_copies {
  if {[catch {read_spef -path $copy $target_plane_spef} message]} {
    stop inputs "$target_plane_spef cannot be read for $copy: $message"
  }
}

# Only nets with a load count, because a dangling adder output or tie has no wire to extract.
proc unannotated_nets {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    return [list -1 "no count in the annotation report"]
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      return [list -1 "unknown driver '$name' in the annotation report"]
    }
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded [get_full_name $net]
    }
  }
  set loaded [lsort -unique $loaded]
  return [list [llength $loaded] [lrange $loaded 0 4]]
}

# CONSTRAINTS
# The constraints are read as after the clock tree, so the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
# The messages are caught here rather than by with_output_to_variable, which would also swallow an error.
sta::redirect_string_begin
set status [catch {read_sdc $target_sdc} message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$status} {
  stop inputs "$target_sdc cannot be read: $message"
}
set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $misses] > 0} {
  stop inputs "$target_sdc names what the netlist does not hold: [lindex $misses 0]"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
