# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SKEW SCHEDULE
# The scheduled sinks get their planned offsets as pin latencies, which the tree builds as skew. cfg_clk is a
# gated branch of core_clk, which the tree balances as it does every gated branch, with no offset of its own.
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
    # The tree is built at the slow corner. The fast figure follows from the cells and is only checked.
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
# A bank's ten SRAM clock pins hang on a branch of their own, built before the tree: a root amid the bank's
# RAMs drives one leaf beside each RAM's clock pins, and the leaf drives both. The tree then aims only the
# branch's root, and the pins differ by what the branch spreads. Left to the tree, each pin got a buffer of
# its own at five to seven levels, and the 40 pins spread over 24 ps at SS (release 1.0).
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
  # The tree builder would otherwise split a leaf's two pins onto buffers of their own again.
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

proc prepare_clock_tree {} {
  build_core_trunk
  build_ram_branches
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    set pins [get_pins $sinks]
    if {[llength $pins] == 0} {
      error "the scheduled sinks $sinks match no pin"
    }
    # A row planned at 0 is set too, so that the tree aims at those pins as exactly as at the others.
    set_clock_latency -clock $clock $offset $pins
  }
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
# each other. The buffer moves into the strip between them, and legalizing puts it on a row there.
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
  # The tree builds no latency behind the branches, which the timer would otherwise keep as ideal.
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    if {[ram_row $sinks]} {
      unset_clock_latency -clock $clock [get_pins $sinks]
    }
  }
}

# CORE CLOCK TRUNK
# The four banks are alike and stand in a column, one above the other at equal pitch. A trunk of fixed buffers
# takes core_clk from the port to one tap at the centre of each bank's fence, an H-tree along the column: a root
# beside the port, a split at the mid-height of the four fences, a repeater half way to each quarter height,
# one buffer at each quarter height, and the taps a quarter pitch above and below. Every bank is reached through
# the same four stages and the same lengths of wire, 44.28 um a stage, on the clock layers at twice the spacing
# (the kit's width tables allow nothing between the least width and five times it on M4 to M7). The cells stand
# fixed, and the tree builder and every repair leave the trunk as built. The tree builder, in one run with one set of settings, builds the
# tree behind each tap for the bank's fenced sinks (its update loop, post engine and SRAM branches) and the
# root's own tree for the partitions, the crossbar, the arbiters, the configuration clock and the banks'
# unfenced units, which it balances against the trunk's insertion.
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
  set port [$block findBTerm core_clk]
  set root_net [$port getNet]
  set taps {}
  foreach bank {0 1 2 3} {
    lassign [fence_centre u_bank${bank}_core] x y region
    set pins {}
    foreach iterm [$root_net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getRegion] eq $region || ([[$inst getMaster] isBlock] && [string match u_bank${bank}.* [$inst getName]])} {
        lappend pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      }
    }
    if {[llength $pins] == 0} {
      error "bank $bank has no fenced core_clk sink for its tap"
    }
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
  foreach {upper lower} {0 1 2 3} {
    set y [expr {([lindex $taps $upper 2] + [lindex $taps $lower 2]) / 2}]
    set q [trunk_buffer clk_trunk_q$upper$lower [list [lindex $tap_pins $upper] [lindex $tap_pins $lower]] $x $y]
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
