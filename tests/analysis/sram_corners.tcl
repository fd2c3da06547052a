# The typical session writes the arcs of the SRAM paths with their delays. The slow and fast sessions read
# them back, so a missing or damaged table stops them before the long load.
set arc_file $::env(ANALYSIS_ARCS)
set corner $::env(TARGETS_CORNER)
if {$corner ne "TT"} {
  if {![file readable $arc_file] || [file size $arc_file] == 0} {
    puts "FAIL inputs: the arc table $arc_file of the typical session is missing or empty"
    exit 1
  }
  set typical_arcs {}
  set file [open $arc_file]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    if {[llength [split $line \t]] != 5 || ![string is double -strict [lindex [split $line \t] 4]]} {
      puts "FAIL inputs: unreadable line in $arc_file: $line"
      exit 1
    }
    lappend typical_arcs [split $line \t]
  }
  close $file
  if {[llength $typical_arcs] == 0} {
    puts "FAIL inputs: $arc_file holds no arc"
    exit 1
  }
}

source [file join [file dirname [info script]] .. targets load_flat.tcl]
set out_dir [setting ANALYSIS_DIR]

lassign [unannotated_nets] count examples
result parasitics/$corner [expr {$count == 0}] [expr {$count == 0 ? "every loaded net annotated" : \
  $count > 0 ? "$count loaded nets without parasitics: $examples" : "the annotation report was not read: $examples"}]

# MACROS
set srams [get_cells -filter "ref_name =~ fakeregfile_*" *]
set sram_names [lmap cell $srams { get_full_name $cell }]
if {[llength $srams] != 20} {
  stop inputs "rcc_top holds [llength $srams] SRAMs, for 20"
}

# PATH CLASSES
# A read class is the SRAM kind and the capture registers, a write class the SRAM kind and its port.
# Registers are matched by name in order, and the first match names the class.
set read_classes {
  {state RAM read, loop head}        {fakeregfile_32x46 *u_update.loop_head_q*}
  {state RAM read, other loop}       {fakeregfile_32x46 *u_update.loop_*}
  {state RAM read, job FIFO}         {fakeregfile_32x46 *u_post.u_job_fifo.*}
  {state RAM read, post current}     {fakeregfile_32x46 *u_post.current_*}
  {state RAM read, walker}           {fakeregfile_32x46 *u_walker.*}
  {ring RAM read, SEC-DED input}     {fakeregfile_128x64 *u_post.data_code_q*}
}
set write_classes {
  {state RAM read port (ren, raddr)}          {fakeregfile_32x46 {ren_in raddr_in*}}
  {state RAM write port (wen, waddr, wdata)}  {fakeregfile_32x46 {wen_in waddr_in* wdata_in*}}
  {ring RAM read port (ren, raddr)}           {fakeregfile_128x64 {ren_in raddr_in*}}
  {ring RAM write port (wen, waddr, wdata)}   {fakeregfile_128x64 {wen_in waddr_in* wdata_in*}}
}

proc read_class {macro_kind register} {
  foreach {name rule} $::read_classes {
    lassign $rule kind pattern
    if {$kind eq $macro_kind && [string match $pattern $register]} {
      return $name
    }
  }
  return "[expr {$macro_kind eq "fakeregfile_32x46" ? "state" : "ring"} RAM read, unlisted"
}

# Worst slack of each class, with its end, for one check.
proc class_slacks {delay} {
  set worst [dict create]
  foreach kind {fakeregfile_32x46 fakeregfile_128x64} {
    set clocks [get_pins -of_objects [get_cells -filter "ref_name == $kind" *] -filter "lib_pin_name == rclk"]
    foreach path [find_timing_paths -from $clocks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set register [get_full_name [get_property $path endpoint]]
      set class [read_class $kind $register]
      keep_worst worst $class [get_property $path slack] $register
    }
  }
  foreach {class rule} $::write_classes {
    lassign $rule kind pins
    set inputs [get_pins -of_objects [get_cells -filter "ref_name == $kind" *] -filter "direction == input"]
    set inputs [port_pins $inputs $pins]
    foreach path [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      keep_worst worst $class [get_property $path slack] $ends
    }
  }
  return $worst
}

proc port_pins {inputs patterns} {
  set found {}
  foreach pin $inputs {
    set name [get_property $pin lib_pin_name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

proc keep_worst {name class slack where} {
  upvar $name worst
  if {![dict exists $worst $class]} {
    dict set worst $class [list $slack $where 1]
    return
  }
  lassign [dict get $worst $class] old old_where count
  if {$slack < $old} {
    dict set worst $class [list $slack $where [incr count]]
  } else {
    dict set worst $class [list $old $old_where [incr count]]
  }
}

# ARCS OF THE SRAM PATHS
# Every cell arc on the 20 worst setup paths of each class, the launching register's clock to output, and
# every buffer of the clock tree from the SRAM clock pins back to the port.
proc edge_delay {from to} {
  set delays {}
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value]} {
        lappend delays $value
      }
    }
  }
  if {[llength $delays] == 0} {
    return ""
  }
  return [expr {([tcl::mathop::+ {*}$delays]) / [llength $delays]}]
}

# Ports and the SRAMs' own arcs are left out, by the instance part of each pin's name.
proc instance_of {pin} {
  set name [get_full_name $pin]
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc path_arcs {path} {
  set arcs {}
  set previous [get_property $path startpoint]
  set instance [instance_of $previous]
  if {$instance ne "" && $instance ni $::sram_names} {
    foreach edge [get_timing_edges -to $previous] {
      set clock_pin [get_property $edge from_pin]
      if {$clock_pin ne "NULL" && [get_property $clock_pin is_register_clock]} {
        lappend arcs [list $clock_pin $previous]
      }
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [instance_of $pin]
    if {$instance ne "" && $instance eq [instance_of $previous] && $instance ni $::sram_names
        && [get_property $previous direction] eq "input" && [get_property $pin direction] eq "output"} {
      lappend arcs [list $previous $pin]
    }
    set previous $pin
  }
  return $arcs
}

proc clock_arcs {pin} {
  set arcs {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set from ""
    foreach edge [get_timing_edges -to $driver] {
      set candidate [get_property $edge from_pin]
      if {$candidate ne "NULL" && [llength [get_property $candidate clocks]] > 0} {
        set from $candidate
        break
      }
    }
    if {$from eq ""} {
      break
    }
    lappend arcs [list $from $driver]
    set pin $from
  }
  return $arcs
}

proc arc_group {from to} {
  if {[get_property $from is_register_clock]} {
    return register
  }
  if {[llength [get_property $from clocks]] > 0} {
    return clock
  }
  return logic
}

set sram_clock_pins [get_pins -of_objects $srams -filter "lib_pin_name == rclk || lib_pin_name == wclk"]

if {$corner eq "TT"} {
  set arcs [dict create]
  foreach {class rule} [concat $read_classes $write_classes] {
    lassign $rule kind pins
    if {[string match {*RAM read,*} $class]} {
      set clocks [get_pins -of_objects [get_cells -filter "ref_name == $kind" *] -filter "lib_pin_name == rclk"]
      set paths [lsort -real -index 1 [lmap path [find_timing_paths -from $clocks -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] { expr {[string match [lindex $rule 1] [get_full_name [get_property $path endpoint]]] \
        ? [list $path [get_property $path slack]] : [continue]} }]]
    } else {
      set inputs [get_pins -of_objects [get_cells -filter "ref_name == $kind" *] -filter "direction == input"]
      set inputs [port_pins $inputs $pins]
      set paths [lmap path [find_timing_paths -to $inputs -path_delay max -group_path_count 20 -endpoint_path_count 1] { list $path 0 }]
    }
    # Only names are kept while the paths are walked, because a later property query may time the design
    # again and leave the paths behind.
    foreach entry [lrange $paths 0 19] {
      foreach arc [path_arcs [lindex $entry 0]] {
        dict set arcs [lmap pin $arc { get_full_name $pin }] logic
      }
    }
  }
  dict for {arc group} $arcs {
    dict set arcs $arc [arc_group {*}[lmap name $arc { get_pins $name }]]
  }
  foreach pin $sram_clock_pins {
    foreach arc [clock_arcs $pin] {
      dict set arcs [lmap pin $arc { get_full_name $pin }] clock
    }
  }
  set file [open $arc_file w]
  puts $file "group\tcell\tfrom\tto\tdelay_TT"
  set written 0
  dict for {arc group} $arcs {
    lassign $arc from to
    set delay [edge_delay [get_pins $from] [get_pins $to]]
    if {$delay eq ""} {
      continue
    }
    puts $file "$group\t[get_property [get_cells -of_objects [get_pins $to]] ref_name]\t$from\t$to\t$delay"
    incr written
  }
  close $file
  result arcs/TT [expr {$written > 0}] "$written arcs of the SRAM paths written to $arc_file"
  set latencies [lmap pin $sram_clock_pins { get_property $pin arrival_max_rise }]
  puts [format "SRAM clock pin arrival at TT: mean %.1f ps over %d pins" \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [llength $latencies]]
  exit [expr {$failures ? 1 : 0}]
}

# CORNER RATIOS
# Each arc of the typical table is timed again at this corner, with this corner's own slews and loads.
foreach group {register clock logic all} {
  set sum($group,TT) 0.0
  set sum($group,here) 0.0
}
set missing 0
foreach arc $typical_arcs {
  lassign $arc group cell from to typical
  set pins [list [get_pins -quiet $from] [get_pins -quiet $to]]
  set delay [expr {"" in $pins ? "" : [edge_delay {*}$pins]}]
  if {$delay eq ""} {
    incr missing
    continue
  }
  foreach key [list $group all] {
    set sum($key,TT) [expr {$sum($key,TT) + $typical}]
    set sum($key,here) [expr {$sum($key,here) + $delay}]
  }
}
set ratios {}
set lines [list [format "%-10s %12s %12s %8s" arcs TT_ps ${corner}_ps ratio]]
foreach group {register clock logic all} {
  if {$sum($group,TT) <= 0} {
    stop ratio/$corner "no $group arc of the typical table is timed at $corner"
  }
  set ratio($group) [expr {$sum($group,here) / $sum($group,TT)}]
  lappend lines [format "%-10s %12.1f %12.1f %8.3f" $group $sum($group,TT) $sum($group,here) $ratio($group)]
  if {$group ne "all"} {
    lappend ratios $ratio($group)
  }
}
result ratio/$corner [expr {$missing <= 0.02 * [llength $typical_arcs]}] \
  "[expr {[llength $typical_arcs] - $missing}] of [llength $typical_arcs] arcs timed at $corner"

# The slow corner takes the largest group ratio and the fast corner the smallest, so that each takes its own
# worst case for the SRAM.
set sram_ratio [expr {$corner eq "SS" ? [tcl::mathfunc::max {*}$ratios] : [tcl::mathfunc::min {*}$ratios]}]
lappend lines [format "SRAM ratio at %s: %.3f" $corner $sram_ratio]
set latencies [lmap pin $sram_clock_pins { get_property $pin arrival_max_rise }]
lappend lines [format "SRAM clock pin arrival at %s: mean %.1f ps over %d pins" $corner \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [llength $latencies]]
puts [join $lines \n]

# SLACK BY CLASS
set views {}
foreach delay {max min} {
  dict set views signoff $delay [class_slacks $delay]
}
set ::sram_ratio $sram_ratio
read_sdc [file join [file dirname [info script]] sram_corner.sdc]
foreach delay {max min} {
  dict set views scaled $delay [class_slacks $delay]
}

set table [list [format "%-42s %10s %10s %10s %10s  %s" "class at $corner (ps)" setup_signoff setup_scaled hold_signoff \
  hold_scaled "worst scaled setup, then hold"]]
set rows [list [join {class corner check view slack paths ends} \t]]
foreach {class rule} [concat $read_classes $write_classes] {
  set line [format "%-42s" $class]
  set where {}
  foreach delay {max min} check {setup hold} {
    foreach view {signoff scaled} {
      if {![dict exists $views $view $delay $class]} {
        result paths/$corner/$check/$class 0 "no $check path found for the class"
        append line [format " %10s" none]
        continue
      }
      lassign [dict get $views $view $delay $class] slack ends count
      append line [format " %10.1f" $slack]
      lappend rows [join [list $class $corner $check $view [format %.1f $slack] $count $ends] \t]
      if {$view eq "scaled"} {
        lappend where $ends
      }
    }
  }
  lappend table "$line  [join $where {; }]"
}
foreach view {signoff scaled} {
  foreach delay {max min} {
    foreach class [dict keys [dict get $views $view $delay]] {
      if {[string match *unlisted $class]} {
        result classes/$corner 0 "a path to [lindex [dict get $views $view $delay $class] 1] falls in no class"
      }
    }
  }
}
set file [open [file join $out_dir classes_$corner.tsv] w]
puts $file [join $rows \n]
close $file
set file [open [file join $out_dir classes_$corner.txt] w]
puts $file [join [concat $lines [list ""] $table] \n]
close $file
puts [join $table \n]

# WORST SCALED PATHS
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != rclk && lib_pin_name != wclk"]
foreach delay {max min} {
  report_checks -path_delay $delay -from [get_pins -of_objects $srams -filter "lib_pin_name == rclk"] -digits 1 \
    -fields {slew cap input_pins}
  report_checks -path_delay $delay -to $sram_inputs -digits 1 -fields {slew cap input_pins}
}
exit [expr {$failures ? 1 : 0}]
