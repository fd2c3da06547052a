# SWAP
# The kit's scan_replace fails on these cells, so each DFFHQN is rebuilt as the SDFH of the same drive and flavour, under its own name.
proc swap_scan_flops {enable_port exclude} {
  set block [block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    error "scan enable $enable_port drives no net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      continue
    }
    if {[matches_any [$inst getName] $exclude]} {
      incr kept
      continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    # The new flop joins the fence of the old one, which would otherwise be placed outside it.
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$region ne "NULL"} {
      $region addInst $scan_flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  set left [expr {[llength [instances_of_master DFF*]] - $kept}]
  if {$left > 0} {
    error "$left flops have no scan twin"
  }
  puts "scan: $swapped flops swapped for scan flops, $kept kept off the chains"
}

# CLOCK ROOTS
# A flop's root is the port or cell that starts its clock, traced back through clock gates, buffers and inverters.
# A clock gate that a level names in scan_root_gates starts a clock of its own and is a root.
proc clock_root {inst} {
  set root_gates [expr {[info exists ::scan_root_gates] ? $::scan_root_gates : {}}]
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] && [$cell getName] in $root_gates} {
      return [$cell getName]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# The flops of one root are cut into one strip per chain, running away from the walk's edge. Each chain goes
# out along one half of its strip and comes back along the other, so it starts and ends at that edge.
proc chain_walks {flops count edge} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    if {$edge in {left right}} {
      lappend keyed [list $inst $y $x]
    } else {
      lappend keyed [list $inst $x $y]
    }
  }
  set away [expr {$edge in {bottom left} ? "-increasing" : "-decreasing"}]
  set back [expr {$edge in {bottom left} ? "-decreasing" : "-increasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  set per_strip [expr {int(ceil(double([llength $keyed]) / $count))}]
  set walks {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $keyed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set half [expr {[llength $members] / 2}]
    set walk {}
    foreach entry [lsort -integer -index 2 $away [lrange $members 0 [expr {$half - 1}]]] {
      lappend walk [lindex $entry 0]
    }
    foreach entry [lsort -integer -index 2 $back [lrange $members $half end]] {
      lappend walk [lindex $entry 0]
    }
    lappend walks $walk
  }
  return $walks
}

# Chains take the strips in the order of their scan input ports along the edge.
proc chains_by_port {indexes edge} {
  set keyed {}
  foreach index $indexes {
    set box [[[block] findBTerm scan_in\[$index\]] getBBox]
    lappend keyed [list $index [expr {$edge in {left right} ? [$box yMin] : [$box xMin]}]]
  }
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

# A chain never ends on the first stage of a synchronizer, so the last other flop is moved to its end.
proc fix_chain_end {chain} {
  if {![string match *stage1_q* [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    if {![string match *stage1_q* [[lindex $chain $i] getName]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "chain of [llength $chain] flops holds only synchronizer first stages"
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The port leaves its tie-off, which goes if nothing else reads it.
proc drive_port {name net} {
  set bterm [[block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL"} {
    return
  }
  set readers 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# STITCH
proc stitch_scan_chains {chains limit edge walk_edge} {
  set block [block]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend roots [clock_root $inst] $inst
  }
  set report {}
  dict for {root flops} $roots {
    set indexes ""
    dict for {pattern chain_indexes} $chains {
      if {[string match $pattern $root]} {
        set indexes $chain_indexes
        break
      }
    }
    if {$indexes eq ""} {
      error "[llength $flops] scan flops on clock root '$root' have no chain"
    }
    set count [llength $indexes]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $limit} {
      error "clock root $root needs chains of $length flops, over the limit of $limit"
    }
    foreach index [chains_by_port $indexes $edge] walk [chain_walks $flops $count $walk_edge] {
      set chain [fix_chain_end $walk]
      set previous [port_net scan_in\[$index\]]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }
      drive_port scan_out\[$index\] $previous
      lappend report [format "%5d %-24s %5d  %s -> %s" $index $root [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  return "chain root                     flops  first -> last\n[join [lsort -dictionary $report] \n]\n"
}
