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

# DESIGN
# The view's own session: the routed top with its partitions as their views, its constraints without the
# driving cells, and the parasitics the view was written from.
set failures 0
set libraries [setting TARGETS_LIBS]
set netlist [setting TARGETS_NETLIST]
set spef [setting TARGETS_SPEF]
set sdc [setting TARGETS_SDC]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $file]} {
    stop inputs "missing $file"
  }
}
suppress_msg 1212 1010
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {![link_design rcc_top]} {
  stop inputs "rcc_top does not link from $netlist"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop inputs "$sdc cannot be read: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  stop inputs "$spef cannot be read: $message"
}

# PARASITICS
# Only nets with a load count, because a dangling output or a tie has no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  stop parasitics "no count in the annotation report"
}
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop parasitics "unknown driver '$name' in the annotation report"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded [get_full_name $net]
  }
}
set loaded [lsort -unique $loaded]
result parasitics [expr {[llength $loaded] == 0}] [expr {[llength $loaded] == 0 ? "every loaded net annotated" : \
  "[llength $loaded] loaded nets without parasitics: [lrange $loaded 0 4]"}]

# INPUT SETUP BY REGISTER
# Each AXI4-Lite input is timed to every register it reaches, with the view's own counting: data delay from
# the port, less the capture clock's arrival at that register, plus its setup time. Uncertainty stays out,
# as in the view.
set_operating_conditions -analysis_type on_chip_variation
set margin_table [setting TARGETS_MARGINS]
set register_table [setting TARGETS_REGISTERS]
set model_library [setting TARGETS_MODEL]
set accept_table [setting TARGETS_ACCEPT]
foreach file [list $model_library $accept_table] {
  if {![file readable $file]} {
    stop inputs "missing $file"
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# {register {data clock setup margin}} of the worst path to each register from one edge of the port
proc register_margins {port edge} {
  set found {}
  foreach end [find_timing_paths -path_delay max -${edge}_from [get_ports $port] -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_output_delay] || [$end is_unconstrained]} {
      continue
    }
    set path [$end path]
    set data [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    set clock [ps [$end target_clk_delay]]
    set setup [ps [$end margin]]
    set register [get_full_name [get_cells -of_objects [$end pin]]]
    if {![dict exists $found $register] || $data - $clock + $setup > [lindex [dict get $found $register] 3]} {
      dict set found $register [list $data $clock $setup [expr {$data - $clock + $setup}]]
    }
  }
  return $found
}

# MODEL
# The view's setup on an input, at zero slew on the clock and the data, as the acceptance reads it.
set handle [open $model_library]
set liberty [read $handle]
close $handle
proc model_setup {port edge} {
  set head [string first "pin(\"$port\")" $::liberty]
  if {$head < 0} {
    return ""
  }
  set text [string range $::liberty $head [string first "\n    \}" $::liberty $head]]
  set at [string first "timing_type : setup_rising;" $text]
  if {$at < 0} {
    return ""
  }
  set group [string range $text [string last "timing()" $text $at] end]
  set next [string first "timing()" $group 1]
  if {$next > 0} {
    set group [string range $group 0 $next]
  }
  if {[string first {related_pin : "core_clk";} $group] < 0} {
    return ""
  }
  if {![regexp "${edge}_constraint\\((\\w+)\\)\\s+.\\s*values\\(\"(\[^,\"\]+)," $group -> template value]} {
    return ""
  }
  set at [string first "lu_table_template($template)" $::liberty]
  set body [string range $::liberty $at [string first "\n  \}" $::liberty $at]]
  if {![regexp {index_1\("0,} $body] || ![regexp {index_2\("0,} $body]} {
    return ""
  }
  return $value
}

# ACCEPTANCE
set accepted {}
set handle [open $accept_table]
gets $handle header
if {$header ne "port\tquantity\tnetlist_ps\tmodel_ps"} {
  stop inputs "$accept_table has the header '$header'"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    stop inputs "unparsed line of $accept_table: $line"
  }
  lassign $fields port quantity netlist model
  dict set accepted $port $quantity [list $netlist $model]
}
close $handle

# TABLES
set inputs [lsort -dictionary [lmap port [get_ports -filter "direction == input" s_axi_*] { get_full_name $port }]]
if {[llength $inputs] == 0} {
  stop inputs "no s_axi_* input in the netlist"
}
set registers [open $register_table w]
puts $registers "port\tedge\tregister\tdata_ps\tclock_ps\tsetup_ps\tmargin_ps"
set margins [open $margin_table w]
puts $margins "port\tedge\tregisters\tper_register_ps\tlatest_data_earliest_clock_ps\tmodel_ps\taccept_netlist_ps\taccept_model_ps"
set shown [list [format "%-16s %-4s %9s %10s %10s %8s %8s %8s" port edge registers a_ps b_ps model accept_n accept_m]]
set many 0
set unread 0
foreach port $inputs {
  set counts {}
  foreach edge {rise fall} {
    set found($edge) [register_margins $port $edge]
    lappend counts [dict size $found($edge)]
  }
  # An unread input has no path, and the acceptance must have found none either.
  if {[tcl::mathfunc::max {*}$counts] == 0} {
    if {![dict exists $accepted $port input] || [lindex [dict get $accepted $port input] 0] ne "unconstrained"} {
      result paths/$port 0 "no setup path from $port, which the acceptance times"
    }
    incr unread
    continue
  }
  if {[tcl::mathfunc::max {*}$counts] < 2} {
    continue
  }
  incr many
  if {![dict exists $accepted $port setup]} {
    result accept/$port 0 "the acceptance has no setup figure for $port"
    continue
  }
  lassign [dict get $accepted $port setup] accept_netlist accept_model
  foreach edge {rise fall} {
    if {[dict size $found($edge)] == 0} {
      result paths/$port/$edge 0 "no setup path from a $edge at $port"
      continue
    }
    set worst ""
    set latest ""
    set earliest ""
    dict for {register figures} $found($edge) {
      lassign $figures data clock setup margin
      puts $registers [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $port $edge $register $data $clock $setup $margin]
      if {$worst eq "" || $margin > $worst} {
        set worst $margin
      }
      if {$latest eq "" || $data > [lindex $latest 0]} {
        set latest [list $data $setup]
      }
      if {$earliest eq "" || $clock < $earliest} {
        set earliest $clock
      }
    }
    set paired [expr {[lindex $latest 0] - $earliest + [lindex $latest 1]}]
    set model [model_setup $port $edge]
    if {$model eq ""} {
      result model/$port/$edge 0 "no setup table on core_clk at zero slew for $port in $model_library"
      continue
    }
    puts $margins [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%s\t%s" $port $edge [dict size $found($edge)] $worst $paired $model \
      $accept_netlist $accept_model]
    lappend shown [format "%-16s %-4s %9d %10.2f %10.2f %8.2f %8.2f %8.2f" $port $edge [dict size $found($edge)] $worst $paired \
      $model $accept_netlist $accept_model]
  }
}
close $registers
close $margins
puts [join $shown \n]
result inputs [expr {$many >= 3}] "$many AXI4-Lite inputs reach more than one register, $unread are unread"
exit [expr {$failures ? 1 : 0}]
