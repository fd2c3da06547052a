# TARGETS
set targets {
  rcc_plane {utilization 0.60 growth 0.09 top_layer M5 supply_layer M5 chains 10}
  rcc_top   {utilization 0.52 growth 0.35 top_layer M7 supply_layer M9 chains 40}
}
set utilization_below 0.03   ;# the outline snaps to the row and track grid
set utilization_above 0.02   ;# the placed design may not reach the target before the tree and repair
set chain_limit 500
set channel_limit 10.0
set strip_least 4.0
set strip_most 5.0
set ram_pin_room 2.0

# REPORTING
set failures 0

proc result {item passed text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures items failed"
    exit 1
  }
  puts "check_floorplan: every item passed"
  exit 0
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# INPUTS
# CHECK_LEVEL names the level. CHECK_LAYOUT (a DEF or an ODB), CHECK_SETTINGS and CHECK_LEFS
# replace the flow's placed layout, its settings and the LEFs that the DEF needs.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [input CHECK_LEVEL ""]
if {![dict exists $targets $level]} {
  result inputs 0 "CHECK_LEVEL must be rcc_plane or rcc_top, not '$level'"
  finish
}
set target [dict get $targets $level]
set layout [input CHECK_LAYOUT build/$level/7_place.def]
set settings [input CHECK_SETTINGS flow/$level/setup.tcl]
set kit_lef /opt/orfs/flow/platforms/asap7/lef
set lefs [list $kit_lef/asap7_tech_1x_201209.lef $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef]
if {$level eq "rcc_top"} {
  lappend lefs $kit_lef/fakeregfile_128x64.lef $kit_lef/fakeregfile_32x46.lef build/rcc_plane/views/rcc_plane.lef
}
set lefs [input CHECK_LEFS $lefs]

set missing {}
foreach file [concat [list $layout $settings] [expr {[string match *.odb $layout] ? {} : $lefs}]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}

# The flow's settings are read in an interpreter of their own, so that they set nothing here.
set flow [interp create]
if {[catch {$flow eval [list source $settings]} message]} {
  result inputs 0 "$settings cannot be read: $message"
  finish
}

proc flow_value {name} {
  global flow
  if {![$flow eval [list info exists $name]]} {
    return ""
  }
  return [$flow eval [list set $name]]
}

if {[string match *.odb $layout]} {
  set reading {read_db $layout}
} else {
  set reading {foreach lef $lefs { read_lef $lef }; read_def $layout}
}
if {[catch $reading message]} {
  result inputs 0 "$layout cannot be read: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  result inputs 0 "$layout holds no design named $level"
  finish
}
result inputs 1 "$layout with $settings"

# GEOMETRY
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# The standard cells that overlap an area, as {name repeater} pairs.
proc cells_in {x_min y_min x_max y_max} {
  set found {}
  foreach entry $::cell_boxes {
    lassign $entry name repeater left bottom right top
    if {$left < $x_max && $x_min < $right && $bottom < $y_max && $y_min < $top} {
      lappend found [list $name $repeater]
    }
  }
  return $found
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set partitions {}
set rams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rcc_plane"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend rams $inst
  } else {
    lappend cells $inst
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]] {lindex $entry 1}]

# Repeaters, delay cells, taps and fill may stand in channels, strips and the room at a RAM's pins.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    return 1
  }
  return [regexp {^(BUF|INV|HB|TAPCELL|FILLER|DECAP)} [$master getName]]
}

set cell_boxes [lmap inst $cells { list [$inst getName] [is_repeater $inst] {*}[box_of [$inst getBBox]] }]

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set planned [dict get $target utilization]
if {$level eq "rcc_plane"} {
  set used $cell_area
  set room [box_area $core]
  set basis "of the core"
} else {
  set used $cell_area
  foreach inst $rams {
    set used [expr {$used + [box_area [$inst getBBox]]}]
  }
  set room [box_area $die]
  foreach inst $partitions {
    set room [expr {$room - [box_area [$inst getBBox]]}]
  }
  set basis "of the die less the partitions"
}
if {$room <= 0} {
  result utilization 0 "the layout has no rows or no room outside the partitions"
  finish
}
# The outline was sized with room for the growth that the tree, hold buffers and repair bring after
# placement, so the placed design lies below the target by about that share. The routed utilization is held
# to the target itself by the level's own target check.
set growth [dict get $target growth]
set utilization [expr {$used / $room}]
set low [expr {$planned / (1 + $growth) - $utilization_below}]
set high [expr {$planned + $utilization_above}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% %s, for %.0f%% (%.0f to %.0f%% allowed)" [expr {100 * $utilization}] $basis \
    [expr {100 * $planned}] [expr {100 * $low}] [expr {100 * $high}]]

# KEEP-OUTS
if {$level eq "rcc_top"} {
  set findings {}
  foreach inst [concat $partitions $rams] {
    foreach cell [cells_in {*}[box_of [$inst getBBox]]] {
      lappend findings "[lindex $cell 0] on [$inst getName]"
    }
  }
  set pin_room [expr {round($ram_pin_room * $units)}]
  foreach inst $rams {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set strip [list [expr {[$box xMin] - $pin_room}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pin_room}] [$box yMax]]
    }
    foreach cell [cells_in {*}$strip] {
      if {![lindex $cell 1]} {
        lappend findings "[lindex $cell 0] at the pins of [$inst getName]"
      }
    }
  }
  result keepouts/halos [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some $findings] : \
    "no cell on [llength [concat $partitions $rams]] macros, only repeaters within $ram_pin_room um of [llength $rams] RAM pin edges"}]

  set findings {}
  set gaps {}
  foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
    set top_edge [[$upper getBBox] yMin]
    set bottom_edge [[$lower getBBox] yMax]
    set gap [um [expr {$top_edge - $bottom_edge}]]
    lappend gaps [format %.2f $gap]
    if {$gap <= 0 || $gap > $channel_limit} {
      lappend findings "[format %.2f $gap] um between [$upper getName] and [$lower getName]"
    }
    if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
      lappend findings "[$upper getName] and [$lower getName] are not in one column"
    }
    foreach cell [cells_in [[$upper getBBox] xMin] $bottom_edge [[$upper getBBox] xMax] $top_edge] {
      if {![lindex $cell 1]} {
        lappend findings "[lindex $cell 0] in the channel below [$upper getName]"
      }
    }
  }
  if {[llength $partitions] != 4} {
    lappend findings "[llength $partitions] partitions, for 4"
  }
  set channel_setting [flow_value partition_channel]
  if {$channel_setting eq "" || $channel_setting > $channel_limit} {
    lappend findings "the flow plans channels of '$channel_setting' um"
  }
  result keepouts/channels [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some $findings] : \
    "channels of [join $gaps {, }] um (at most $channel_limit) hold only repeaters"}]

  set findings {}
  set widths {}
  foreach inst $partitions {
    set width [um [expr {[[$inst getBBox] xMin] - [$die xMin]}]]
    lappend widths [format %.2f $width]
    if {$width < $strip_least || $width > $strip_most} {
      lappend findings "[$inst getName] stands [format %.2f $width] um from the west edge"
    }
  }
  if {[llength $partitions] > 0} {
    set strip_edge [[[lindex $partitions 0] getBBox] xMin]
    foreach cell [cells_in [$die xMin] [$die yMin] $strip_edge [$die yMax]] {
      if {![lindex $cell 1]} {
        lappend findings "[lindex $cell 0] in the west strip"
      }
    }
  }
  set strip_setting [flow_value port_strip]
  if {$strip_setting eq "" || $strip_setting < $strip_least || $strip_setting > $strip_most} {
    lappend findings "the flow plans a west strip of '$strip_setting' um"
  }
  result keepouts/west_strip [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some $findings] : \
    "[lsort -unique $widths] um wide ($strip_least to $strip_most), with only repeaters"}]
}

# PIN SIDES
if {$level eq "rcc_plane"} {
  set sides {west {plane_*} east {*}}
} else {
  set sides {west {plane_*} east {core_clk cpl_* evt_*} north {s_axi_* cfg_clk_out core_rst_n} south {scan_* test_mode}}
}

proc pin_side {bterm} {
  global die
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend found west }
      if {[$box xMax] >= [$die xMax]} { lappend found east }
      if {[$box yMax] >= [$die yMax]} { lappend found north }
      if {[$box yMin] <= [$die yMin]} { lappend found south }
    }
  }
  return [lsort -unique $found]
}

set findings {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} bus
  set wanted ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && ([string match $pattern $name] || [string match $pattern $bus])} {
        set wanted $side
      }
    }
  }
  set found [pin_side $bterm]
  incr counted
  if {$wanted eq ""} {
    lappend findings "$name belongs to no edge"
  } elseif {$found ne $wanted} {
    lappend findings "$name is on [expr {$found eq "" ? "no edge" : [join $found /]}], for $wanted"
  }
  if {$level eq "rcc_top" && [regexp {^plane_[a-z_]+([0-3])} $bus -> plane] && [llength $partitions] == 4} {
    set beside [[lindex $partitions $plane] getBBox]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] < [$beside yMin] || [$box yMax] > [$beside yMax]} {
          lappend findings "$name is not beside [[lindex $partitions $plane] getName]"
        }
      }
    }
  }
}
result pin_sides [expr {[llength $findings] == 0 && $counted > 0}] \
  [expr {[llength $findings] ? [some [lsort -unique $findings]] : "$counted pins on their edges"}]

# MACRO ORIENTATION
if {$level eq "rcc_top"} {
  set findings {}
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      lappend findings "[$inst getName] is [$inst getOrient], for R0"
    }
  }
  set banks {}
  foreach inst $rams {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {u_bank([0-9]+)} [$inst getName] -> bank]} {
      dict lappend banks $bank $inst
    }
  }
  dict for {bank members} $banks {
    set centres [lmap inst $members { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0} }]
    set middle [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]
    set west 0
    set east 0
    foreach inst $members centre $centres {
      # Every pin lies on the left edge of the unmirrored view.
      set pins_west [expr {[$inst getOrient] in {R0 MX}}]
      if {$centre < $middle} {
        incr west
        if {$pins_west} { lappend findings "[$inst getName] turns its pins away from bank $bank" }
      } else {
        incr east
        if {!$pins_west} { lappend findings "[$inst getName] turns its pins away from bank $bank" }
      }
    }
    if {$west == 0 || $east == 0} {
      lappend findings "bank $bank has its ring RAMs in one column"
    }
  }
  if {[dict size $banks] != 4} {
    lappend findings "[dict size $banks] banks of ring RAMs, for 4"
  }
  result macro_orientation [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some $findings] : \
    "[llength $partitions] partitions in R0, the ring RAMs of [dict size $banks] banks face their bank logic"}]
}

# SCAN CHAINS
proc pin_of {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    return "NULL"
  }
  return [$inst getITerm $mterm]
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}
}

# A register's clock root is the port, or the first cell that is no buffer, inverter or clock gate.
proc clock_root {inst} {
  set pin [pin_of $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [pin_of $cell CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [pin_of $cell A]
    } else {
      return [$cell getName]
    }
  }
  return "none"
}

# From a net of the chain, through buffers and inverters, the next scan flop or the scan output that ends it.
proc chain_step {net} {
  set waiting [list $net]
  set seen {}
  set found {}
  while {[llength $waiting] > 0 && [llength $seen] < 256} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block [$inst getName]]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend waiting [$other getNet]
          }
        }
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  if {[llength $found] == 0} {
    return [list open ""]
  }
  return [list branch [llength $found]]
}

set findings {}
set chains 0
set longest 0
array set on_chain {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set start [$bterm getName]
  set step [chain_step [$bterm getNet]]
  if {[lindex $step 0] eq "block"} {
    continue
  }
  set flops {}
  array unset passed
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    if {[info exists passed($flop)]} {
      lappend findings "$start loops back to [$flop getName]"
      break
    }
    set passed($flop) 1
    lappend flops $flop
    set out "NULL"
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {Q QN}} {
        set out [$iterm getNet]
      }
    }
    set step [chain_step $out]
  }
  if {[llength $flops] == 0} {
    if {[lindex $step 0] ne "end"} {
      lappend findings "$start reaches no scan flop"
    }
    continue
  }
  incr chains
  foreach flop $flops {
    set on_chain($flop) 1
  }
  set longest [expr {max($longest, [llength $flops])}]
  if {[lindex $step 0] eq "branch"} {
    lappend findings "$start forks after [[lindex $flops end] getName]"
  } elseif {[lindex $step 0] ne "end"} {
    lappend findings "$start does not reach a scan output"
  }
  if {[llength $flops] > $chain_limit} {
    lappend findings "$start holds [llength $flops] flops"
  }
  set roots [lsort -unique [lmap flop $flops { clock_root $flop }]]
  if {[llength $roots] != 1} {
    lappend findings "$start mixes the clocks [join $roots {, }]"
  }
  set last [[lindex $flops end] getName]
  if {[string match *stage1_q* $last]} {
    lappend findings "$start ends on the synchronizer stage $last"
  }
}
set loose 0
foreach inst $cells {
  if {[is_scan_flop $inst] && ![info exists on_chain($inst)]} {
    incr loose
  }
}
if {$loose > 0} {
  lappend findings "$loose scan flops are on no chain"
}
set wanted_chains [dict get $target chains]
if {$chains != $wanted_chains} {
  lappend findings "$chains chains, for $wanted_chains"
}
set limit_setting [flow_value scan_chain_limit]
if {$limit_setting eq "" || $limit_setting > $chain_limit} {
  lappend findings "the flow allows chains of '$limit_setting' flops"
}
result scan_chains [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some $findings] : \
  "$chains chains of at most $longest flops (limit $chain_limit), each on one clock, none ending on a first stage"}]

# ROUTING LAYERS
proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set top_level [level_of [dict get $target top_layer]]
set supply_level [level_of [dict get $target supply_layer]]
set findings {}
foreach name {signal_layers clock_layers} {
  set range [flow_value $name]
  if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> lowest highest]} {
    lappend findings "the flow gives $name as '$range'"
  } elseif {[level_of $lowest] < 1 || [level_of $highest] > $top_level || [level_of $lowest] > [level_of $highest]} {
    lappend findings "the flow routes $name on $range, beyond M1-[dict get $target top_layer]"
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend findings "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend findings "net [$net getName] on [$layer getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend findings "supply [$net getName] on [$layer getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [some [lsort -unique $findings]] : \
  "signals within M1-[dict get $target top_layer] ($wired nets routed), supplies within M1-[dict get $target supply_layer]"}]

finish
