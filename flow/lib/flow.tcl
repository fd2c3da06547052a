proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow setting $name is not given"
  }
  return $::env($name)
}

set flow_level [flow_setting FLOW_LEVEL]
set flow_platform [flow_setting FLOW_PLATFORM]
set flow_reports [flow_setting FLOW_REPORTS]
file mkdir $flow_reports
set_thread_count [flow_setting FLOW_THREADS]

# LIBRARIES
# Repair keeps to the cells that synthesis may use, so the slow hold buffers never serve as repeaters.
# With fast libraries given, the session has a slow and a fast corner, so that hold is repaired where it binds.
proc read_libraries {} {
  if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib [flow_setting FLOW_LIBS] {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib [flow_setting FLOW_LIBS] {
      read_liberty $lib
    }
  }
  set_dont_use [flow_setting FLOW_DONT_USE]
}

proc read_physical_libraries {} {
  foreach lef [flow_setting FLOW_LEFS] {
    read_lef $lef
  }
}

# Every warning of the constraints is an error, so a name that matches nothing stops the flow.
proc read_constraints {sdc} {
  with_output_to_variable output { read_sdc $sdc }
  puts -nonewline $output
  set misses {}
  foreach line [regexp -all -line -inline {^.*(?:not found|matched no|no match|STA-[0-9]+).*$} $output] {
    # The fast library lacks a few arcs of the slow one; that is told when the constraints first time the design.
    if {![string match *STA-1122* $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "constraints in $sdc name objects that do not exist:\n[join $misses \n]"
  }
}

proc set_wire_values {} {
  source $::flow_platform/setRC.tcl
}

# STAGES
proc load_netlist {} {
  read_physical_libraries
  read_libraries
  read_verilog [flow_setting FLOW_NETLIST]
  link_design $::flow_level
  read_constraints [flow_setting FLOW_SDC]
  set_wire_values
}

proc load_stage {} {
  read_libraries
  read_db [flow_setting FLOW_IN]
  read_constraints [flow_setting FLOW_SDC]
  set_wire_values
}

# Behind the tree the constraints are read again, so that the port budgets count from the mean arrival
# at the registers.
proc load_clocked_stage {} {
  read_libraries
  read_db [flow_setting FLOW_IN]
  set_wire_values
  set ::clock_tree_built 1
  read_constraints [flow_setting FLOW_SDC]
  set_propagated_clock [all_clocks]
}

# The extracted wires reach the timer through a SPEF, once for each corner.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
  if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  } else {
    read_spef $spef
  }
}

# Tool settings that have no OpenROAD command are kept apart, as lists of further options by step.
proc tool_options {step} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne "" && ![info exists ::tool_settings]} {
    source $::env(FLOW_HOOKS)
  }
  if {[info exists ::tool_settings] && [dict exists $::tool_settings $step]} {
    return [dict get $::tool_settings $step]
  }
  return {}
}

proc save_stage {} {
  set out [flow_setting FLOW_OUT]
  write_db $out
  if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
    write_def $::env(FLOW_DEF)
  }
}

proc write_report {name text} {
  set file [open $::flow_reports/$name w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc sort_by_name {insts} {
  set keyed [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap entry [lsort -dictionary -index 0 $keyed] {lindex $entry 1}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc standard_cell_area {} {
  set area 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Patterns match a port's name, or for a bus bit the name of its bus.
proc port_names {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} bus
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern $bus]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Each entry is a region of the die edge and the ports that go there; a port in no entry and not placed
# already stops the flow.
proc place_pins_by_side {sides {placed {}}} {
  foreach {region patterns} $sides {
    set names [port_names $patterns]
    if {[llength $names] == 0} {
      error "no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed {*}$names
  }
  set sideless {}
  foreach name [port_names *] {
    if {$name ni $placed} {
      lappend sideless $name
    }
  }
  if {[llength $sideless] > 0} {
    error "ports with no edge: $sideless"
  }
  place_pins -hor_layers M4 -ver_layers M5
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL" && $site ne ""} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "site $name is in no library"
}

# Rows are cut out of a box in database units, so that no cell, tap or end cap can be placed there.
proc cut_rows_in {x_min y_min x_max y_max} {
  set block [block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x_min - $origin_x) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    set start [expr {$origin_x + int(ceil(double($x_max - $origin_x) / $step)) * $step}]
    set right [expr {($end_x - $start) / $step}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient HORIZONTAL $right $step
    }
  }
}


# CLOCK TREE
# The platform's clock wire values are those of the lower layers; the tree is routed on the upper ones.
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::clock_wire_layer
}

# A level with scheduled sinks redefines these two.
proc prepare_clock_tree {} {}
proc finish_clock_tree {} {}

# A level redefines this to move cells that global placement leaves away from the pins they drive. The cells
# that it names in level_locked_cells keep the place that legalizing gives them.
set level_locked_cells {}
proc place_level_cells {} {}

proc lock_level_cells {} {
  foreach name $::level_locked_cells {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "the cell $name to be locked is gone"
    }
    $inst setPlacementStatus FIRM
  }
}

# A level redefines this where the constraints, read at this level alone, count a budget from an edge that
# flat timing places elsewhere; setup repair then works to the flat budget.
proc flat_budgets {} {}

# HOLD REPAIR
# A level may keep more hold slack in hand between two clocks during repair (hold_pair_uncertainty: from, to,
# hold uncertainty in ps), for paths whose timing model loses the credit of a clock path that they share.
set hold_pair_uncertainty {}

proc repair_hold {} {
  foreach {from to uncertainty} $::hold_pair_uncertainty {
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $from] -to [get_clocks $to]
  }
  repair_timing -hold -hold_margin $::hold_margin
  foreach {from to uncertainty} $::hold_pair_uncertainty {
    unset_clock_uncertainty -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# FENCES
# A level with fences redefines this, so that the cells that repair and the tree add inside a fence join it
# before legalizing, which would otherwise move them out.
proc settle_fences {} {}

# FILL
proc filler_cells {flavours} {
  set masters {}
  foreach flavour $flavours {
    foreach size {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend masters ${size}_ASAP7_75t_$flavour
    }
  }
  return $masters
}

# ROUTED REPAIR
# A repair on the routed database moves and adds few cells, and only the nets whose cells or pins change are
# routed again.
proc begin_routed_repair {} {
  remove_fillers
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route
  global_route -start_incremental
}

# CLOCK PIN SLEW
# The constraints hold every clock path to 60 ps at every corner, and the tree is built to it at SS. The ECO's
# gate fails on any register clock pin over that bound.
set clock_pin_slew_limit 60.0

proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
    if {$slew > $limit} {
      lappend over [get_full_name $pin]
    }
  }
  return $over
}

# SLEW REPAIR
# On the routed top the resizer's design repair buffered 428 nets for one net that the timer, reading the
# extracted wires, found over its limit (route-t31), and its buffers took the setup margin (f7798df). The ECO
# therefore upsizes the drivers of the timer's own violators, a step a pass, and buffers the violating loads
# where no stronger cell of the same function is left.
proc electrical_violators {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

proc stronger_cell {cell} {
  set pattern {^(.*x)([0-9]*(?:p[0-9]+)?)(_ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern $cell -> stem drive flavour]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells -quiet */${stem}*${flavour}] {
    set name [get_name $candidate]
    if {![regexp $pattern $name -> other_stem other_drive other_flavour] || $other_stem ne $stem || $other_flavour ne $flavour} {
      continue
    }
    if {[matches_any $name [flow_setting FLOW_DONT_USE]]} {
      continue
    }
    set value [string map {p .} $other_drive]
    if {$value > [string map {p .} $drive] && ($best eq "" || $value < $best_drive)} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

proc repair_electrical_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set loads {}
  set clock_nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
      if {[get_property $pin direction] eq "output"} {
        # The clock tree keeps its structure; its nets are sized below.
        if {[llength [get_property $pin clocks]] > 0} {
          dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
          continue
        }
        dict lappend loads [get_full_name [get_cells -of_objects $pin]] $name
      }
    }
  }
  # A clock net that its routed wire takes over the limit gets a stronger driver in place, so that the tree
  # keeps its cells, stages and places. One with no stronger cell, such as a clock gate, is left to the tree.
  set left {}
  foreach net [dict keys $clock_nets] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set inst [get_full_name $driver]
    set cell [get_property $driver ref_name]
    set stronger [stronger_cell $cell]
    if {$stronger ne "" && ![[[block] findInst $inst] isDoNotTouch]} {
      replace_cell $inst $stronger
      puts "clock slew repair: $inst on $net from $cell to $stronger"
    } else {
      lappend left $net
    }
  }
  if {[llength $left] > 0} {
    puts "slew repair: [llength $left] clock nets over their limit left to the tree: [join [lrange $left 0 9] {, }]"
  }
  if {[dict size $loads] == 0 && [dict size $clock_nets] == 0 && [electrical_violators] > 0} {
    error "the timer counts electrical violators, but none was read from its report"
  }
  dict for {inst pins} $loads {
    set cell [get_property [get_cells $inst] ref_name]
    set stronger [stronger_cell $cell]
    if {$stronger ne ""} {
      replace_cell $inst $stronger
      puts "slew repair: $inst from $cell to $stronger"
      continue
    }
    set inputs {}
    foreach pin [lsort -unique $pins] {
      if {[get_property [get_pins $pin] direction] eq "input"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 0} {
      error "no stronger cell for $inst ($cell) and no load pin to buffer"
    }
    # A buffer beside the loads would see the same long wire at its input, so it goes halfway between the
    # driver and the loads' mean.
    lassign [[[block] findInst $inst] getLocation] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach pin $inputs {
      lassign [[[block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] x y
      set load_x [expr {$load_x + $x / double([llength $inputs])}]
      set load_y [expr {$load_y + $y / double([llength $inputs])}]
    }
    set x [expr {($driver_x + $load_x) / 2}]
    set y [expr {($driver_y + $load_y) / 2}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $inputs] -load_pins_on_diff_nets \
      -location [list [microns $x] [microns $y]]
    puts "slew repair: buffer halfway before [join $inputs {, }]"
  }
}

# Setup and slew repair take turns until both are clean or the passes are spent. Setup is repaired to a margin
# (ps) that covers the change of the wires when the repairs are routed, and leaves the clock tree as built.
proc repair_setup_and_slew {passes margin} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_timing -setup -setup_margin $margin -skip_last_gasp
    if {[electrical_violators] > 0} {
      repair_electrical_violators
    }
    set slack [worst_slack -max]
    set violators [electrical_violators]
    puts [format "routed repair pass %d: worst setup slack %.1f ps, %d slew, capacitance or fanout violators" $pass $slack $violators]
    if {$slack >= 0 && $violators == 0} {
      return
    }
  }
  puts "routed repair: setup or slew still open after $passes passes"
}

# ROUTED TIMING GATE
# The stage fails on any setup or hold miss at either corner, or any electrical violator, on its own extraction.
proc check_routed_timing {report} {
  set corners [expr {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne "" ? {slow fast} : {{}}}]
  set text ""
  set lines {}
  foreach corner $corners {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach check {setup hold} limit {max min} {
      set slack [worst_slack {*}$scope -$limit]
      if {![string is double -strict $slack]} {
        lappend lines "no $check slack at corner '$corner' ($slack)"
        continue
      }
      append text [format "%-6s %-6s %10.1f ps\n" [expr {$corner eq "" ? "single" : $corner}] $check $slack]
      if {$slack < 0} {
        lappend lines [format "%s slack %.1f ps at corner '%s'" $check $slack $corner]
      }
    }
  }
  set clock_pins [llength [clock_pins_over $::clock_pin_slew_limit]]
  append text [format "%-13s %5d pins over %.0f ps\n" "clock slew" $clock_pins $::clock_pin_slew_limit]
  if {$clock_pins != 0} {
    lappend lines "$clock_pins clock pins over $::clock_pin_slew_limit ps of slew"
  }
  foreach kind {slew capacitance fanout} count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [sta::max_fanout_violation_count]] {
    append text [format "%-13s %5d violators\n" $kind $count]
    if {$count != 0} {
      lappend lines "$count $kind violators"
    }
  }
  write_report $report $text
  if {[llength $lines] > 0} {
    fail_check routed_timing $lines
  }
}

proc end_routed_repair {} {
  settle_fences
  detailed_placement
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom top
  detailed_route -output_drc $::flow_reports/eco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[tool_options detail_route]
  check_route_markers $::flow_reports/eco_drc.rpt eco_markers.txt
  filler_placement [filler_cells $::filler_flavours]
  global_connect
  check_placement -verbose
  check_supplies
}

# HELD NETS
# The functional constraints hold scan enable and test mode by case analysis, and repair leaves such nets
# alone: test_mode kept no buffer at all, and its mux pin saw 600 ps of slew at sign-off. Shift mode drives
# them, so they get port buffers and a repair with the case analysis lifted, with some slew margin, and
# their buffer trees are kept from later repairs, which would take buffers off nets they see as constant.
proc held_tree_nets {ports} {
  set nets {}
  set queue [lmap name $ports {[[block] findBTerm $name] getNet}]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getName] in $nets} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# SCAN ENABLE
# Shift times scan_en to every scan flop and clock gate within the port's budget, while the flow times the functional
# mode, in which it is held. A level that sets scan_enable_max_delay has the tree repaired to reach each of its loads
# within that time of the port, clock latency aside, and a partition's scan_en pin within scan_enable_partition_delay
# less, which the partition's own tree takes. The slew repair alone strings the buffers one after another.
set scan_enable_max_delay ""
set scan_enable_partition_delay 0

# The loads of the tree below scan_en, past its buffers and inverters: the cells' pins, and those of partitions.
proc scan_enable_loads {} {
  set cells {}
  set partitions {}
  foreach pin [get_pins -of_objects [get_nets [held_tree_nets scan_en]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $cell is_macro]} {
      lappend partitions $pin
    } else {
      lappend cells $pin
    }
  }
  return [list $cells $partitions]
}

proc repair_scan_enable {} {
  if {$::scan_enable_max_delay eq ""} {
    return
  }
  lassign [scan_enable_loads] cells partitions
  set port [get_ports scan_en]
  set bounds [list $cells $::scan_enable_max_delay $partitions [expr {$::scan_enable_max_delay - $::scan_enable_partition_delay}]]
  foreach {loads bound} $bounds {
    if {[llength $loads]} {
      set_max_delay -ignore_clock_latency $bound -from $port -to $loads
    }
  }
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  foreach {loads bound} $bounds kind {cells partitions} {
    if {![llength $loads]} {
      continue
    }
    set latest 0.0
    set last ""
    foreach pin $loads {
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$arrival > $latest} {
        set latest $arrival
        set last [get_full_name $pin]
      }
    }
    puts [format "scan enable: %d loads on %s within %.0f ps of the port, the latest at %.1f ps (%s)" \
      [llength $loads] $kind $bound $latest $last]
    unset_path_exceptions -from $port -to $loads
  }
}

proc repair_held_nets {} {
  set ports {scan_en test_mode}
  set held [get_ports $ports]
  unset_dont_touch [get_nets [held_tree_nets $ports]]
  unset_case_analysis $held
  buffer_ports -inputs
  repair_design -slew_margin 10
  repair_scan_enable
  set_dont_touch [get_nets [held_tree_nets $ports]]
  set_case_analysis 0 $held
  puts "held nets: [llength [held_tree_nets $ports]] nets below scan_en and test_mode kept as repaired"
}

# Shift also holds scan_en at every load, from the mean core_clk arrival where its budget starts, and the loads of
# a bank's update loop take their clock later than that. The functional mode holds scan_en, so hold repair never
# sees these paths: a level that sets scan_enable_max_delay repairs them after the functional hold repair. The
# scan data inputs, which shift times too and which scan_en held at 0 keeps out of the functional mode, are left
# out.
proc repair_scan_enable_hold {} {
  if {$::scan_enable_max_delay eq ""} {
    return
  }
  set ports {scan_en test_mode}
  set held [get_ports $ports]
  set port [get_ports scan_en]
  set scan_data [get_pins -hierarchical */SI]
  unset_dont_touch [get_nets [held_tree_nets $ports]]
  unset_case_analysis $held
  set_false_path -hold -to $scan_data
  set_input_delay -min 0 {*}[at_mean_arrival core_clk] $port
  repair_timing -hold -hold_margin $::hold_margin
  unset_input_delay -min -clock core_clk $port
  unset_path_exceptions -hold -to $scan_data
  set_dont_touch [get_nets [held_tree_nets $ports]]
  set_case_analysis 0 $held
}
