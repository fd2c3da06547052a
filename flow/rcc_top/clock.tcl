# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SKEW SCHEDULE
# The scheduled sinks get their planned offsets as pin latencies, which the tree builds as skew.
# The divider register is clocked early by about its own clock to output, the test mux and the
# configuration tree, so that the cfg_clk sinks meet the core_clk sinks. At 240 ps the cfg_clk sinks
# landed 45 ps before the mean core_clk sink (route-t6). With the bank registers in their fences the core
# tree is shorter, and at 215 ps the cfg_clk sinks landed 22 ps late at the slow corner and 3 ps early at the
# fast one (route-t12), so the offset is 225 ps, which puts the two corners about equally far from it.
set skew_schedule flow/rcc_top/skew_schedule.tsv
set divider_register u_cfg_clock.divider_q*
set divider_offset -225

proc read_skew_schedule {file} {
  set rows {}
  set handle [open $file]
  gets $handle header
  if {$header ne "sinks\tclock\toffset_ps"} {
    error "$file does not start with the header sinks, clock, offset_ps"
  }
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] sinks clock offset
    if {![string is double -strict $offset]} {
      error "$file: no offset in '$line'"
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
set ram_leaf_gap 0.6

# An offset built from tree buffers shrinks with the cell delays, to 0.52 to 0.62 of its slow value at FF.
# The SRAM rows of the schedule are therefore built at a slow offset from which the fast one lands as far
# inside the plan's 20 ps as the slow one: -60 * 2 / (1 + 0.55). The trim below moves it to where both
# corners land.
set ram_build_offset -77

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
      set leaf [insert_buffer -buffer_cell $::ram_branch_cell -load_pins [get_pins $names] -location [list $x $y] \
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

# BRANCH TRIM
# The tree lands a branch root within about 15 ps of its aim, global routing moves it by as much again, and
# detailed routing once more. Each branch is therefore built early by a margin, behind a chain of delay
# cells in front of its root, whose sizes are picked after the tree, at global routing and on the routed
# wires. The session holds both corners: the late arrival is the slow corner's with the 5% late derate, the
# early one the fast corner's with the 5% early derate. Sizes are picked so that the worse of the two
# corners lands nearest the plan. RVT cells slow down more from FF to SS than the LVT tree, so a chain of
# them keeps more of the offset at FF.
set ram_trim_margin 70
set ram_trim_length 3
set ram_trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ram_plan_offset -60
# The own check counts an offset from the midpoint of the early and late arrival at one corner, which this
# session cannot read. On route-t18 the check read the banks 4.0 to 5.5 ps later at SS than the session's
# slow offsets and 0.8 to 1.5 ps earlier at FF than its fast ones; the miss is judged as the check reads it.
set ram_check_bias {4.7 -1.1}
set late_derate 1.05
set early_derate 0.95

proc balanced_core_pins {} {
  set scheduled [dict create]
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    foreach pin [get_pins $sinks] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $ref] && ![dict exists $scheduled [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival of pins at the slow and the fast corner, without the derates
proc mean_arrivals {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list [expr {$late / $count / $::late_derate}] [expr {$early / $count / $::early_derate}]]
}

proc bank_offsets {bank reference} {
  lassign [mean_arrivals [get_pins "${bank}.*u_macro/rclk ${bank}.*u_macro/wclk"]] slow fast
  return [list [expr {$slow - [lindex $reference 0]}] [expr {$fast - [lindex $reference 1]}]]
}

proc trim_miss {offsets} {
  lassign $offsets slow fast
  lassign $::ram_check_bias slow_bias fast_bias
  return [expr {max(abs($slow + $slow_bias - $::ram_plan_offset), abs($fast + $fast_bias - $::ram_plan_offset))}]
}

proc ram_banks {} {
  return [lsort -unique [lmap root [get_cells *_ram_clk_root*] {regsub {_ram_clk_root.*} [get_full_name $root] {}}]]
}

proc build_ram_trims {} {
  foreach bank [ram_banks] {
    set load [get_full_name [lindex [get_cells ${bank}_ram_clk_root*] 0]]
    lassign [[[block] findInst $load] getLocation] x y
    set made {}
    for {set cell 0} {$cell < $::ram_trim_length} {incr cell} {
      unset_dont_touch [get_cells $load]
      set trim [insert_buffer -buffer_cell [lindex $::ram_trim_cells 0] -load_pins [get_pins $load/A] \
        -location [list [microns $x] [microns $y]] -buffer_name ${bank}_ram_clk_trim -net_name ${bank}_ram_clk_trim]
      join_bank_fence $bank $trim
      set_dont_touch [get_cells $load]
      set load [get_full_name $trim]
      lappend made $load
    }
    set_dont_touch [get_cells $made]
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $made] -filter "direction == output"]]
  }
}

# With no estimate given, the wires stay as extracted.
proc estimate_wires {estimate} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
}

# Each cell of a chain in turn takes the size that serves best, twice over.
proc trim_ram_branches {estimate} {
  estimate_wires $estimate
  set reference [mean_arrivals [balanced_core_pins]]
  foreach bank [ram_banks] {
    set before [bank_offsets $bank $reference]
    set trims [get_cells ${bank}_ram_clk_trim*]
    if {[llength $trims] != $::ram_trim_length} {
      error "$bank has [llength $trims] trim cells, not $::ram_trim_length"
    }
    set best [trim_miss $before]
    set offsets $before
    for {set round 0} {$round < 2} {incr round} {
      foreach trim $trims {
        set kept [get_property $trim ref_name]
        unset_dont_touch $trim
        foreach master $::ram_trim_cells {
          if {$master eq [get_property $trim ref_name]} {
            continue
          }
          replace_cell $trim $master
          estimate_wires $estimate
          set tried [bank_offsets $bank $reference]
          if {[trim_miss $tried] < $best} {
            set best [trim_miss $tried]
            set offsets $tried
            set kept $master
          }
        }
        replace_cell $trim $kept
        set_dont_touch $trim
      }
    }
    estimate_wires $estimate
    puts [format "sram clock trim: %s from %+.1f (slow) and %+.1f ps (fast) to %+.1f and %+.1f ps for %+.0f, with %s" $bank \
      {*}$before {*}[bank_offsets $bank $reference] $::ram_plan_offset [join [lmap trim $trims {get_property $trim ref_name}] " + "]]
  }
}

proc trim_clock_tree {estimate} {
  trim_ram_branches $estimate
}

proc ram_row {sinks} {
  return [string match *u_macro/*clk $sinks]
}

proc prepare_clock_tree {} {
  build_ram_branches
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
    if {[ram_row $sinks]} {
      set offset [expr {$::ram_build_offset - $::ram_trim_margin}]
    }
    set pins [get_pins $sinks]
    if {[llength $pins] == 0} {
      error "the scheduled sinks $sinks match no pin"
    }
    # A row planned at 0 is set too, so that the tree aims at those pins as exactly as at the others.
    set_clock_latency -clock $clock $offset $pins
  }
  set divider_pins [get_pins -of_objects [get_cells $::divider_register] -filter "is_register_clock == 1"]
  set_clock_latency -clock core_clk $::divider_offset $divider_pins
}

# PLANE CLOCKS
# Each plane clock has the partition pin as its one sink. The tree builder left its root buffer beside the
# partition's outline, 40 to 65 um from the port and the pin, which stand straight across the west strip from
# each other. The buffer moves into the strip between them, and legalizing puts it on a row there.
proc finish_clock_tree {} {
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
  build_ram_trims
  trim_ram_branches -placement
}
