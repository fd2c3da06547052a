# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SKEW SCHEDULE
# Every scheduled sink lies in a bank's fence and is planned at the mean arrival of the unscheduled sinks, which
# the bank trees below build as they stand. cfg_clk is a gated branch of core_clk, which the tree balances as it
# does every gated branch, with no offset of its own.
set skew_schedule flow/rcc_top/skew_schedule.tsv

proc read_skew_schedule {file} {
  set rows {}
  set handle [open $file]
  gets $handle header
  if {$header ne "sinks\tclock\tSS_ps\tFF_ps"} {
    error "$file does not start with the header sinks, clock, SS_ps, FF_ps"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    # The fast figure follows from the cells and is only checked.
    lassign [split $line \t] sinks clock offset fast
    if {![string is double -strict $offset] || ![string is double -strict $fast]} {
      error "$file: no offsets in '$line'"
    }
    lappend rows $sinks $clock $offset
  }
  close $handle
  return $rows
}

# SRAM CLOCK BRANCHES
# A bank's ten SRAM clock pins hang on a branch of their own: a root amid the bank's RAMs drives one leaf
# beside each RAM's clock pins, and the leaf drives both. The root hangs on the bank's tap. Left to the tree,
# each pin got a buffer of its own at five to seven levels, and the 40 pins spread over 24 ps at SS
# (release 1.0).
set ram_branch_cell BUFx12f_ASAP7_75t_L
# Two SRAM clock pins take 50 fF, which a BUFx12f drives at 64 ps at SS.
set ram_leaf_cell BUFx24_ASAP7_75t_L
set ram_leaf_gap 0.6

proc ram_clock_pins {inst} {
  set pins {}
  foreach port {rclk wclk} {
    lappend pins [$inst findITerm $port]
  }
  return $pins
}

proc build_ram_branches {} {
  set banks [dict create]
  foreach inst [concat [instances_of_master fakeregfile_128x64] [instances_of_master fakeregfile_32x46]] {
    regexp {^(u_bank[0-9]+)\.} [$inst getName] -> bank
    dict lappend banks $bank $inst
  }
  set made {}
  foreach bank [lsort [dict keys $banks]] {
    set leaves {}
    set xs {}
    set ys {}
    foreach inst [sort_by_name [dict get $banks $bank]] {
      set pins [ram_clock_pins $inst]
      set box [[lindex $pins 0] getBBox]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set macro [$inst getBBox]
      # The pins face the bank logic across the strip without rows.
      if {[$inst getOrient] eq "MY"} {
        set x [expr {[microns [$macro xMax]] + $::ram_hold_room + $::ram_leaf_gap}]
      } else {
        set x [expr {[microns [$macro xMin]] - $::ram_hold_room - $::ram_leaf_gap}]
      }
      set names [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
      set leaf [insert_buffer -buffer_cell $::ram_leaf_cell -load_pins [get_pins $names] -location [list $x $y] \
        -buffer_name ${bank}_ram_clk_leaf -net_name ${bank}_ram_clk_leaf]
      join_bank_fence $bank $leaf
      lappend leaves [get_full_name $leaf]/A
      lappend xs $x
      lappend ys $y
      lappend made [get_full_name $leaf]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set root [insert_buffer -buffer_cell $::ram_branch_cell -load_pins [get_pins $leaves] -location [list $x $y] \
      -buffer_name ${bank}_ram_clk_root -net_name ${bank}_ram_clk_root]
    join_bank_fence $bank $root
    lappend made [get_full_name $root]
  }
  # Nothing after this splits a leaf's two pins onto buffers of their own again.
  set_dont_touch [get_cells $made]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $made] -filter "direction == output"]]
  puts "sram clock branches: [llength $made] buffers in [dict size $banks] banks"
}

# The branch stands inside the bank's fence, which would otherwise push it out across a RAM column.
proc join_bank_fence {bank inst} {
  set region [[block] findRegion ${bank}_core]
  if {$region eq "NULL"} {
    error "no fence ${bank}_core for the SRAM clock branch"
  }
  $region addInst [[block] findInst [get_full_name $inst]]
}

proc ram_row {sinks} {
  return [string match *u_macro/*clk $sinks]
}

# The trunk, the SRAM branches and the bank trees are built and fixed before the tree builder runs, which then
# builds the rest of core_clk around them.
proc prepare_clock_tree {} {
  build_core_trunk
  build_ram_branches
  build_bank_trees
  check_skew_schedule
}

# CLOCK GATES
# A gate's ICGx1 drove the BUFx12f root of its branch over up to 20 um of wire, at 71.5 ps on the routed wires at SS
# (route-t45), over the clock-path limit. The root that the tree builder puts behind a gate moves beside the gate,
# and legalizing puts it on a row there; its longer output wire is a BUFx12f's to drive.
proc gather_gate_roots {} {
  set moved 0
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      continue
    }
    set root [lindex $loads 0]
    lassign [$inst getLocation] x y
    $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $root setPlacementStatus PLACED
    if {[$root getRegion] ne [$inst getRegion]} {
      if {[$root getRegion] ne "NULL"} {
        [$root getRegion] removeInst $root
      }
      if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] addInst $root
      }
    }
    incr moved
  }
  puts "clock gates: $moved branch roots moved beside their gates"
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# PLANE CLOCKS
# Each plane clock has the partition pin as its one sink. The tree builder left its root buffer beside the
# partition's outline, 40 to 65 um from the port and the pin, which stand straight across the west strip from
# each other. The buffer moves into the strip between them, and legalizing puts it on a row there. Then the
# bank trees are centred on the tree's global routes (BANK TREE CENTRE).
proc finish_clock_tree {} {
  gather_gate_roots
  foreach name [port_names plane_clk*] {
    set port [[block] findBTerm $name]
    set box [$port getBBox]
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $inst setLocation [dbu 1.0] [$box yMin]
      $inst setPlacementStatus PLACED
      puts "plane clocks: [$inst getName] moved across from $name"
    }
  }
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
  global_route
  estimate_parasitics -global_routing
  centre_bank_trees "global routes after the tree"
  estimate_parasitics -placement
}

# BANK TREE CENTRE
# The tree builder pads in front of the trunk's root until the banks' latest sinks, the SRAM pins, meet the
# mean of its own sinks, so the bank registers come out of it early, and its long nets gain more delay from
# routing than the bank trees' short ones. A chain of up to two buffers in front of the trunk's root therefore
# delays every bank tree alike until the range of the scheduled sinks' arrivals at SS is centred on the mean
# arrival of core_clk's other top-level registers. The tree step picks the chain on the tree's global routes;
# the ECO picks it again on the routed and extracted wires, which put the builder's long nets later still.
# The gap, the chain and what it leaves are reported, and the chain stays fixed like the trunk.
set bank_loop_registers u_bank*.u_update.loop_*
set bank_centre_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_centre_names {clk_trunk_centre clk_trunk_centre2}

proc sink_arrival {pin} {
  return [lindex [clock_pin_arrival $pin core_clk slow] 2]
}

# The scheduled sinks, the SRAM clock pins and the loop registers, against core_clk's other top-level registers.
# Clock gates and partitions are left out, as are the registers of cfg_clk, which its own gate clocks.
proc bank_centre_groups {} {
  set scheduled {}
  set others {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match ICG* $master] || [string match fakeregfile_* $master]} {
      continue
    }
    if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "core_clk"} {
      continue
    }
    if {[string match $::bank_loop_registers $name]} {
      lappend scheduled $pin
    } else {
      lappend others $pin
    }
  }
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *] {
    lappend scheduled {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
  }
  if {[llength $scheduled] == 0 || [llength $others] == 0} {
    error "bank tree centre: [llength $scheduled] scheduled sinks and [llength $others] others, for some of each"
  }
  return [list $scheduled $others]
}

# The others' mean arrival less the middle of the scheduled sinks' range: positive where the banks are early.
proc bank_centre_gap {groups} {
  lassign $groups scheduled others
  set arrivals [lmap pin $scheduled {sink_arrival $pin}]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set total 0.0
  foreach pin $others {
    set total [expr {$total + [sink_arrival $pin]}]
  }
  return [expr {$total / [llength $others] - $middle}]
}

# The share of the others that hang below the trunk's root (the bank trees' other registers), found by walking
# the clock nets down from the root through buffers and clock gates. A delay in front of the root moves them
# with the scheduled sinks.
proc trunk_share {others} {
  set below [dict create]
  set queue [list [output_net [[block] findInst [trunk_root]]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        lappend queue [output_net $inst]
      } else {
        dict set below [pin_name $iterm] 1
      }
    }
  }
  set count 0
  foreach pin $others {
    if {[dict exists $below [get_full_name $pin]]} {
      incr count
    }
  }
  return [expr {double($count) / [llength $others]}]
}

# The chain's cells, from the feed to the root.
proc centre_chain {} {
  set chain {}
  set pin [[[block] findInst [trunk_root]] findITerm A]
  set net [$pin getNet]
  while {[lsearch -exact $::bank_centre_names [$net getName]] >= 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# A legal row site for a cell of master near x y, clear of every placed cell, on a row within 3 um of y.
proc free_site {master x y taken} {
  set width [$master getWidth]
  set best ""
  set distance ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    set ty [$box yMax]
    if {abs([microns [expr {($ry + $ty) / 2}]] - $y) > 3.0} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set start [expr {$x0 + round(([dbu $x] - $width / 2 - $x0) / double($site)) * $site}]
    for {set step 0} {$step < 100} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$start + $sign * $step * $site}]
        if {$cx < $x0 || $cx + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach other $taken {
          lassign $other bx0 by0 bx1 by1
          if {$bx0 < $cx + $width && $bx1 > $cx && $by0 < $ty && $by1 > $ry} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set d [expr {abs([microns $cx] - $x) + abs([microns $ry] - $y)}]
          if {$distance eq "" || $d < $distance} {
            set distance $d
            set best [list $cx $ry [$row getOrient]]
          }
          break
        }
      }
      if {$best ne "" && $step * [microns $site] > $distance} {
        break
      }
    }
  }
  if {$best eq ""} {
    error [format "bank tree centre: no free row site near %.2f %.2f" $x $y]
  }
  return $best
}

proc cells_near {x y} {
  set boxes {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $x) < 15.0 && abs([microns [$box yMin]] - $y) < 6.0} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Puts a chain of the given cells in front of the trunk's root, in place of the standing one. The cells stand on
# free sites west of the root, room for the widest candidate each, so that a later change of size stays legal.
proc set_centre_chain {cells} {
  set root [[block] findInst [trunk_root]]
  set pin [$root findITerm A]
  set old [centre_chain]
  unset_dont_touch [get_cells [$root getName]]
  if {[llength $old]} {
    set feed [[[lindex $old 0] findITerm A] getNet]
    foreach inst $old {
      unset_dont_touch [get_cells [$inst getName]]
      unset_dont_touch [get_nets [[output_net $inst] getName]]
    }
  } else {
    set feed [$pin getNet]
  }
  # Cells that already stand keep their sites when the chain keeps its length.
  if {[llength $old] == [llength $cells]} {
    foreach inst $old cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  } else {
    set sites [lmap inst $old {list [$inst getLocation] [$inst getOrient]}]
    $pin disconnect
    foreach inst $old {
      set net [[$inst findITerm Y] getNet]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    $pin connect $feed
    lassign [$root getLocation] x y
    set x [microns $x]
    set y [expr {[microns $y] + 0.135}]
    set widest [[ord::get_db] findMaster [lindex $::bank_centre_cells end]]
    set taken [cells_near $x $y]
    set input $feed
    foreach cell $cells name [lrange $::bank_centre_names 0 [expr {[llength $cells] - 1}]] {
      lassign [free_site $widest [expr {$x - 1.0}] $y $taken] sx sy orient
      set inst [odb::dbInst_create [block] $widest ${name}_buffer]
      $inst setOrient $orient
      $inst setLocation $sx $sy
      $inst setPlacementStatus FIRM
      lappend taken [list $sx $sy [expr {$sx + [$widest getWidth]}] [expr {$sy + [$widest getHeight]}]]
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set net [odb::dbNet_create [block] $name]
      $net setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      set input $net
      set x [microns $sx]
    }
    if {[llength $cells]} {
      $pin disconnect
      $pin connect $input
    }
    global_connect
  }
  set chain [centre_chain]
  set_dont_touch [get_cells [concat [$root getName] [lmap inst $chain {$inst getName}]]]
  if {[llength $chain]} {
    set_dont_touch [get_nets [lrange $::bank_centre_names 0 [expr {[llength $chain] - 1}]]]
  }
}

# Picks the chain that leaves the smallest gap on the parasitics standing, where every arrival below the root
# moves with the root's output. Returns the gap before and the one predicted.
proc centre_bank_trees {stage} {
  set groups [bank_centre_groups]
  set gap [bank_centre_gap $groups]
  set share [trunk_share [lindex $groups 1]]
  set root_out [get_pins [trunk_root]/Y]
  set configs [list {}]
  foreach cell $::bank_centre_cells {
    lappend configs [list $cell] [list $cell $cell]
  }
  set start [lmap inst [centre_chain] {[$inst getMaster] getName}]
  set base [sink_arrival $root_out]
  set best $start
  set left $gap
  foreach cells $configs {
    set_centre_chain $cells
    set rest [expr {$gap - ([sink_arrival $root_out] - $base) * (1.0 - $share)}]
    if {abs($rest) < abs($left)} {
      set left $rest
      set best $cells
    }
  }
  set_centre_chain $best
  puts [format "bank tree centre, %s: the scheduled sinks' range lies %+.1f ps from the others' mean at SS; %s in front of the trunk's root (%.0f%% of the others below it) leaves %+.1f ps" \
    $stage [expr {-$gap}] [expr {[llength $best] ? [join $best { and }] : "no buffer"}] [expr {100.0 * $share}] $left]
  return [list $gap $left]
}
proc trunk_root {} {
  if {[info exists ::trunk_cells]} {
    set insts $::trunk_cells
  } else {
    set insts [[block] getInsts]
  }
  foreach inst $insts {
    if {[string match clk_trunk_root* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no trunk root"
}

# CORE CLOCK TRUNK
# The four banks are alike and stand in a column, one above the other at equal pitch. A trunk of fixed buffers
# takes core_clk from the port to one tap at the centre of each bank's fence, an H-tree along the column: a root
# beside the port, a split at the mid-height of the four fences, a repeater half way to each quarter height,
# one buffer at each quarter height, and the taps a quarter pitch above and below. Every bank is reached through
# the same four stages and the same lengths of wire, 44.28 um a stage, on the clock layers at twice the spacing
# (the kit's width tables allow nothing between the least width and five times it on M4 to M7). The cells stand
# fixed, and the tree builder and every repair leave the trunk as built. A fenced unit's sinks are found by the
# unit's name, not by the fence that a cell stands in. Below each tap stands the bank tree (BANK CLOCK TREES).
# The tree builder builds the root's own tree for the partitions, the crossbar, the arbiters, the configuration
# clock and the banks' unfenced units, which it balances against the trunk's insertion.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_rule clock_trunk

proc fence_centre {name} {
  set region [[block] findRegion $name]
  if {$region eq "NULL"} {
    error "no fence $name for the clock trunk"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $region]
}

# The legal place nearest to x y on a row, clear of fixed cells.
proc trunk_site {master x y} {
  set block [block]
  set width [$master getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set ry [$box yMin]
    if {abs([microns $ry] + [microns [expr {[$box yMax] - $ry}]] / 2 - $y) > 1.0} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set start [expr {$x0 + round(([dbu $x] - $width / 2 - $x0) / double($site)) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set cx [expr {$start + $sign * $step * $site}]
        if {$cx < $x0 || $cx + $width > [$box xMax]} {
          continue
        }
        if {![trunk_site_taken $cx $ry [expr {$cx + $width}] [$box yMax]]} {
          return [list $cx $ry [$row getOrient]]
        }
      }
    }
  }
  error [format "no free row site for a trunk buffer near %.2f %.2f" $x $y]
}

proc trunk_site_taken {x0 y0 x1 y1} {
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

proc trunk_buffer {name pins x y {region NULL}} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [[block] findInst [get_full_name $buffer]]
  lassign [trunk_site [$inst getMaster] $x $y] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  lappend ::trunk_cells $inst
  return [get_full_name $buffer]/A
}

proc build_core_trunk {} {
  set block [block]
  set ::trunk_cells {}
  set ::bank_gates [dict create]
  set port [$block findBTerm core_clk]
  set root_net [$port getNet]
  set taps {}
  foreach bank {0 1 2 3} {
    lassign [fence_centre u_bank${bank}_core] x y region
    set pins {}
    set gates {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {![matches_any [$inst getName] [lmap unit $::bank_fenced_units {string cat u_bank$bank . $unit .*}]]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      } else {
        lappend pins [pin_name $iterm]
      }
    }
    if {[llength $pins] == 0} {
      error "bank $bank has no fenced core_clk sink for its tap"
    }
    dict set ::bank_gates $bank $gates
    lappend taps [list $bank $x $y $region $pins]
  }
  set pitch [expr {[lindex $taps 0 2] - [lindex $taps 1 2]}]
  foreach {upper lower} {0 1 2 3} {
    set gap [expr {[lindex $taps $upper 2] - [lindex $taps $lower 2]}]
    if {abs($gap - $pitch) > 0.01} {
      error [format "the bank fences stand %.3f and %.3f um apart, so the trunk's branches would differ" $pitch $gap]
    }
  }
  set x [lindex $taps 0 1]
  set tap_pins {}
  foreach tap $taps {
    lassign $tap bank tx ty region pins
    lappend tap_pins [trunk_buffer u_bank${bank}_clk_tap $pins $tx $ty $region]
  }
  set quarter_pins {}
  # A bank's clock gate takes its clock from the stage above the tap and stands beside the tap, so that the
  # gate's delay stands in for the tap's and its registers lie as many cells below the trunk as the bank's others.
  foreach {upper lower} {0 1 2 3} {
    set y [expr {([lindex $taps $upper 2] + [lindex $taps $lower 2]) / 2}]
    set loads [list [lindex $tap_pins $upper] [lindex $tap_pins $lower]]
    foreach bank [list $upper $lower] {
      foreach gate [dict get $::bank_gates $bank] {
        lappend loads [pin_name [$gate findITerm CLK]]
      }
    }
    set q [trunk_buffer clk_trunk_q$upper$lower $loads $x $y]
    set middle [expr {([lindex $taps 1 2] + [lindex $taps 2 2]) / 2}]
    set my [expr {($y + $middle) / 2}]
    lappend quarter_pins [trunk_buffer clk_trunk_m$upper$lower [list $q] $x $my [trunk_region_at $x $my]]
  }
  set middle [expr {([lindex $taps 1 2] + [lindex $taps 2 2]) / 2}]
  set split [trunk_buffer clk_trunk_split $quarter_pins $x $middle]
  set box [$port getBBox]
  set px [expr {[microns [$box xMin]] - 3.0}]
  set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  trunk_buffer clk_trunk_root [list $split] $px $py
  # The trunk stays as built: no tree or repair step changes it.
  set nets {}
  foreach inst $::trunk_cells {
    if {![string match u_bank*_clk_tap* [$inst getName]]} {
      lappend nets [[output_net $inst] getName]
    }
  }
  create_ndr -name $::trunk_rule -spacing {M4:M7 *2}
  foreach net $nets {
    assign_ndr -ndr $::trunk_rule -net $net
  }
  foreach bank {0 1 2 3} {
    set tap [[block] findInst [trunk_tap $bank]]
    lassign [$tap getLocation] tx ty
    foreach gate [dict get $::bank_gates $bank] {
      lassign [trunk_site [$gate getMaster] [expr {[microns $tx] + [microns [[$tap getMaster] getWidth]] + [microns [[$gate getMaster] getWidth]] / 2}] [expr {[microns $ty] + 0.135}]] gx gy orient
      $gate setOrient $orient
      $gate setLocation $gx $gy
      $gate setPlacementStatus FIRM
    }
  }
  set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
  set_dont_touch [get_nets $nets]
  puts "clock trunk: [llength $::trunk_cells] buffers, [llength $nets] nets fixed, bank pitch [format %.2f $pitch] um"
  foreach tap $taps {
    puts "clock trunk: tap of bank [lindex $tap 0] drives [llength [lindex $tap 4]] fenced sinks"
  }
}

proc trunk_region_at {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}




proc trunk_tap {bank} {
  foreach inst $::trunk_cells {
    if {[string match u_bank${bank}_clk_tap* [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no trunk tap for bank $bank"
}

# BANK CLOCK TREES
# Each bank's fenced sinks hang on a tree of fixed shape below its tap, built the same way in every bank, so that
# the four banks come out of the tree alike whatever the placement. The bank's registers are split into
# bank_branches parts of near equal count, each cut across the longer side of its box, and each part into leaves
# of at most bank_leaf_sinks registers the same way, so that every branch and every leaf drives a like load.
# The tap drives one branch for each part and the bank's SRAM branch; a branch drives its part's leaves. The
# bank's clock gate drives a root beside it (CLOCK GATES), and the root drives the gated registers' leaves, split
# the same way. A register is thus three cells below the tap, or below the gate's trunk stage. Built by the tree
# builder, each bank got a padding chain of its own, as deep as its placement asked. With the bank trees fixed,
# the builder balances the rest of core_clk against the trunk and pads in front of the trunk's root, which all
# banks share.
set bank_branch_cell BUFx12f_ASAP7_75t_L
set bank_leaf_cell BUFx8_ASAP7_75t_L
set bank_gate_root_cell BUFx12f_ASAP7_75t_L
set bank_branches 4
set bank_leaf_sinks 24

proc pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Splits the sinks into parts clusters of near equal size, each cut across the longer side of its box.
proc split_sinks {iterms parts} {
  if {$parts <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend keyed [list $x $y [pin_name $iterm] $iterm]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -real -index [expr {$wide ? 0 : 1}] [lsort -index 2 $keyed]]
  set low [expr {$parts / 2}]
  set cut [expr {int(round([llength $keyed] * double($low) / $parts))}]
  set first [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 3}]
  set second [lmap entry [lrange $keyed $cut end] {lindex $entry 3}]
  return [concat [split_sinks $first $low] [split_sinks $second [expr {$parts - $low}]]]
}

proc bank_buffer {bank cell iterms name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap iterm $iterms {pin_name $iterm}]] \
    -location [centroid $iterms] -buffer_name $name -net_name $name]
  join_bank_fence u_bank$bank $buffer
  set inst [[block] findInst [get_full_name $buffer]]
  lappend ::bank_tree_cells [$inst getName]
  lappend ::bank_tree_nets [[output_net $inst] getName]
  return [$inst findITerm A]
}

proc bank_leaves {bank iterms label} {
  set parts [expr {int(ceil([llength $iterms] / double($::bank_leaf_sinks)))}]
  set inputs {}
  set index 0
  foreach cluster [split_sinks $iterms $parts] {
    lappend inputs [bank_buffer $bank $::bank_leaf_cell $cluster u_bank${bank}_clk_leaf_${label}_$index]
    incr index
  }
  return $inputs
}

proc build_bank_trees {} {
  set ::bank_tree_cells {}
  set ::bank_tree_nets {}
  foreach bank {0 1 2 3} {
    set tap [[block] findInst [trunk_tap $bank]]
    set net [output_net $tap]
    lappend ::bank_tree_nets [$net getName]
    set registers {}
    set branches {}
    set gate_index 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match u_bank${bank}_ram_clk_root* [$inst getName]]} {
        lappend branches $iterm
      } elseif {[is_register $inst]} {
        lappend registers $iterm
      } else {
        error "bank $bank: [pin_name $iterm] on the tap is neither a register nor the SRAM branch"
      }
    }
    if {[llength $branches] != 1} {
      error "bank $bank: [llength $branches] SRAM branches on the tap, for one"
    }
    set part 0
    foreach cluster [split_sinks $registers $::bank_branches] {
      set leaves [bank_leaves $bank $cluster q$part]
      bank_buffer $bank $::bank_branch_cell $leaves u_bank${bank}_clk_branch_q$part
      incr part
    }
    foreach gate [dict get $::bank_gates $bank] {
      set gated [output_net $gate]
      lappend ::bank_tree_nets [$gated getName]
      lappend ::bank_tree_cells [$gate getName]
      set loads {}
      foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
          if {![is_register [$iterm getInst]]} {
            error "bank $bank: [pin_name $iterm] behind [$gate getName] is no register"
          }
          lappend loads $iterm
        }
      }
      set label g[incr gate_index]
      set leaves [bank_leaves $bank $loads $label]
      bank_buffer $bank $::bank_gate_root_cell $leaves u_bank${bank}_clk_gate_root_$label
    }
  }
  set_dont_touch [get_cells $::bank_tree_cells]
  set_dont_touch [get_nets $::bank_tree_nets]
  puts "bank trees: [llength $::bank_tree_cells] cells and [llength $::bank_tree_nets] nets fixed below the taps"
}

# Every scheduled sink lies in a bank tree, which is built balanced, so every offset is 0.
proc check_skew_schedule {} {
  set fixed [dict create]
  foreach net $::bank_tree_nets {
    foreach iterm [[[block] findNet $net] getITerms] {
      dict set fixed [pin_name $iterm] 1
    }
  }
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    set pins [get_pins $sinks]
    if {[llength $pins] == 0} {
      error "the scheduled sinks $sinks match no pin"
    }
    if {$offset != 0} {
      error "the scheduled sinks $sinks are planned at $offset ps, and the bank trees build no offset"
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {![ram_row $sinks] && ![dict exists $fixed [pin_name $iterm]]} {
        error "the scheduled sink [get_full_name $pin] hangs on no bank tree"
      }
    }
  }
}
