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
  repair_timing -setup -skip_pin_swap -skip_gate_cloning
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
