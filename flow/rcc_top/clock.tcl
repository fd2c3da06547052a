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

proc prepare_clock_tree {} {
  foreach {sinks clock offset} [read_skew_schedule $::skew_schedule] {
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
}
