# FLOORPLAN
# The outline is fixed at RTL freeze, a little wider than 1:3 because the lane beside the partitions carries
# the crossbar.
set die_width 128.736
set die_height 369.360
set north_share 0.5
set axi_strip 10.8
set scan_strip 4.32
set core_margin 0.54
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PARTITIONS AND BANKS
set port_strip 4.32
set partition_channel 8.0
# The crossbar's skids and the bank inputs sit in the lane between the partitions and the west RAM column,
# and every plane's bus runs down it to all four banks. At 8.64 um the lane overflowed in global routing.
set skid_lane 17.28
set east_lane 4.32
set ram_hold_room 2.16
set bank_fenced_units {u_update u_post}

# PINS
# Each plane port stands straight across from its partition pin, so that its buffer in the west strip sits
# between the two. The completion port and core clock sit at mid-height on the east edge.
proc place_level_pins {} {
  set placed {}
  foreach inst [instances_of_master rcc_plane] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match plane_* [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -pin_size {0.084 0.024} -force_to_die_boundary
        lappend placed [$bterm getName]
      }
    }
  }
  set die [[block] getDieArea]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  place_pins_by_side [list \
    right:[expr {$middle - 45}]-[expr {$middle + 45}] {core_clk cpl_* evt_*} \
    top:* {cfg_clk_out core_rst_n s_axi_*} \
    bottom:* {scan_* test_mode}] $placed
}

# ROUTING
# M6 and M7 pass over the partitions; M8 and M9 carry only the supply mesh. The tree is estimated on M5.
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# PLACEMENT
set place_density 0.62

# COLUMN REGISTERS
# Each ring RAM column has its own copy of the write codeword, which global placement pulls to the west side of
# the fence, towards its inputs. Each copy is moved to the fence edge that faces its column, at the height the
# placer gave it, so the write data wires stay short; the legalizer then spreads the copy along that edge.
proc place_column_registers {} {
  set block [block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(u_bank[0-9]+)\.u_post\.g_column\\?\[([01])\\?\]\.write_code_q} [$inst getName] -> bank column]} {
      continue
    }
    set box [lindex [[$block findRegion ${bank}_core] getBoundaries] 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$column == 0 ? [$box xMin] : [$box xMax] - $width}]
    $inst setLocation $x [lindex [$inst getLocation] 1]
    incr moved
  }
  if {$moved == 0} {
    error "no ring write column register was found to place"
  }
  puts "column registers: $moved moved beside their ring RAM columns"
}

# AXI4-LITE SLICES
# Every AXI4-Lite input reaches only the registers of its channel's slice, and every output comes from one.
# Those registers stand at the north edge beside their ports, at the mean place of the ports that they meet,
# and keep the place that legalizing gives them.
set axi_slice_registers {u_axi_slave.u_slice_*}

proc axi_slice_neighbours {net direction depth} {
  set found {}
  if {$depth == 0 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {($direction eq "forward" && ![$iterm isInputSignal]) || ($direction eq "back" && ![$iterm isOutputSignal])} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[string match $::axi_slice_registers [$inst getName]]} {
        lappend found $inst
      }
      continue
    }
    foreach term [$inst getITerms] {
      if {($direction eq "forward" && [$term isOutputSignal]) || ($direction eq "back" && [$term isInputSignal])} {
        lappend found {*}[axi_slice_neighbours [$term getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc driven_by_tie {net depth} {
  if {$depth == 0 || $net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [driven_by_tie [[$inst findITerm A] getNet] [expr {$depth - 1}]]
    }
  }
  return 0
}

proc place_axi_slices {} {
  set block [block]
  set die [$block getDieArea]
  set y [expr {[$die yMax] - [dbu 2.0]}]
  set places [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match s_axi_* [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    # The low address bits have no loads, and a response bit that is always 0 comes from a tie cell.
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[driven_by_tie $net 3]} {
      continue
    }
    set registers [axi_slice_neighbours $net $direction 5]
    if {[llength $registers] == 0} {
      error "the AXI4-Lite port [$bterm getName] reaches no slice register"
    }
    foreach inst [lsort -unique $registers] {
      dict lappend places [$inst getName] $x
    }
  }
  foreach name [dict keys $places] {
    set xs [dict get $places $name]
    set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
    [$block findInst $name] setLocation $x $y
    lappend ::level_locked_cells $name
  }
  puts "axi slices: [dict size $places] registers moved beside their ports"
}

proc place_level_cells {} {
  place_column_registers
  place_axi_slices
}

# The fences are exclusive, so a buffer that repair or the tree puts inside one would be legalized out of it,
# across a RAM column. Such cells join the fence that they stand in. A fenced unit's register outside its fence
# stops the flow.
proc settle_fences {} {
  set block [block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[is_register $inst] && [regexp {^(u_bank[0-9]+)\.(u_[a-z]+)\.} $name -> bank unit] && $unit in $::bank_fenced_units} {
      error "register $name of a fenced unit is in no fence"
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
          $region addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getRegion] ne "NULL"} {
        break
      }
    }
  }
  puts "fences: $joined added cells joined the fence that they stand in"
  settle_west_chains
}

# Hold repair of the plane inputs adds about seven buffers a bit. Placed at the partition pin, which lies on the
# strip's east edge, they fell outside the strip and were legalized to the nearest rows, in the channels above
# and below the partition or beside its east edge, 30 to 60 um away; the repairs that followed then added
# repeaters on the long wires, and flat timing missed setup by 81 ps on such paths. Every buffer on the chain
# between a plane port and its partition pin therefore joins the strip, straight across from that pin.
proc west_chain_cells {} {
  set chains {}
  foreach partition [instances_of_master rcc_plane] {
    foreach pin [$partition getITerms] {
      set name [[$pin getMTerm] getName]
      set net [$pin getNet]
      if {$net eq "NULL" || ![string match plane_* $name] || [string match plane_clk* $name]} {
        continue
      }
      set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
      set seen {}
      set queue [list $net]
      while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net getName] in $seen} {
          continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [dict exists $chains [$inst getName]]} {
            continue
          }
          set signals {}
          foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
              lappend signals in
            } elseif {[$term isOutputSignal]} {
              lappend signals out
            }
          }
          if {[lsort $signals] ne {in out} || [is_register $inst]} {
            continue
          }
          dict set chains [$inst getName] [list $inst $y]
          foreach term [$inst getITerms] {
            if {($term ne $iterm) && ([$term isInputSignal] || [$term isOutputSignal]) && [$term getNet] ne "NULL"} {
              lappend queue [$term getNet]
            }
          }
        }
      }
    }
  }
  return $chains
}

proc settle_west_chains {} {
  set strip [[block] findRegion west_strip]
  set moved 0
  set chains [west_chain_cells]
  dict for {name entry} $chains {
    lassign $entry inst y
    set region [$inst getRegion]
    if {$region ne "NULL" && [$region getName] eq "west_strip"} {
      continue
    }
    if {$region ne "NULL"} {
      error "west chain cell $name stands in fence [$region getName]"
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    $inst setLocation [dbu 1.0] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    $strip addInst $inst
    incr moved
  }
  puts "west strip: $moved of [dict size $chains] cells between plane ports and partition pins moved into the strip"
}

# SCAN
# The configuration clock's enable and hold chain are not scanned, so the core reset alone sets its phase. Its
# gate starts cfg_clk, whose flops shift on chain 40.
set scan_enable scan_en
set scan_exclude {u_cfg_clock.*}
set scan_root_gates {u_cfg_clock.u_gate.u_icg}
set scan_chains {
  u_cfg_clock.* {40}
  core_clk {41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71 72 73 74 75 76 77 78 79}
}
set scan_chain_limit 500
set scan_port_edge bottom
# Chains run in bands across the width, out from the east side and back. Strips up the height would jump
# from the south strip to the north strip over the partition column.
set scan_walk_edge right

# REPAIR
# At this level every plane-clock register lies inside a partition's view, so the constraints count the plane
# inputs' budgets, the scan inputs of the plane chains too, from the clock's edge. Flat timing counts them from
# the partition registers' mean arrival, 187 to 215 ps later at SS, and missed setup by 41.6 ps on scan_in[0],
# which runs from the south edge to partition 0. Setup repair therefore takes those inputs 220 ps later. Hold
# keeps the constraints' edge, which the sign-off reads.
set plane_insertion 220
proc flat_budgets {} {
  foreach plane {0 1 2 3} {
    set clock [get_clocks plane_clk$plane]
    set_input_delay -max [expr {450 + $::plane_insertion}] -clock $clock [get_ports "plane_valid$plane plane_data$plane*"]
    set chains [lmap chain {0 1 2 3 4} { string cat "scan_in\[" [expr {10 * $plane + $chain}] "\]" }]
    set_input_delay -max [expr {0.4 * 1280 + $::plane_insertion}] -clock $clock [get_ports $chains]
  }
}
# Hold is repaired to 5 ps of margin. The sign-off's fast-corner hold slack matched the flow's within a
# picosecond at a 10 ps margin, and the routed ECO repairs hold again on extracted parasitics. At 10 ps the
# repair took 13,900 buffers, 8.8% of the standard-cell area.
set hold_margin 5

# SHIFT ENABLE
# In shift, scan_en arrives 2,000 ps after the mean core_clk arrival, and its loads take it at the next edge, 5,000 ps
# on, less 150 ps of uncertainty and their setup. In flat timing the plane-clock flops in the partitions bind: their
# clock arrives about 200 ps before the mean core_clk arrival, which leaves the whole tree about 2,580 ps at SS. The
# top's own loads get 1,800 ps, and the partitions' pins 600 ps less, which the partition's own tree takes. Repaired
# for slew alone, the tree took 2,856 ps to the farthest partition flop, through 27 buffers at the top and 11 inside.
set scan_enable_max_delay 1800
set scan_enable_partition_delay 600
# The AXI4-Lite inputs are captured on cfg_clk, whose path the forwarded cfg_clk_out shares up to the clock
# mux. The netlist credits that shared path (25.5 ps at FF), while a chip that times the block from its
# timing model cannot, and read 6.8 ps of hold miss at FF. Repair keeps 30 ps more in hand on those paths.
set hold_pair_uncertainty {cfg_clk_out cfg_clk 38}

# ROUTING
# The lane beside the partitions carries the crossbar and overflowed at the usual 0.25, while 0.15 routes
# with some local crowding that the detailed router can take.
set route_adjustment 0.15

# FILL
set filler_flavours {R L SL}
