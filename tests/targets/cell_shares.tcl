# TARGETS
set targets {
  rcc_plane {hold_share 0.08 slvt_share 0.28 utilization 0.60 basis core}
  rcc_top   {hold_share 0.10 slvt_share 0.28 utilization 0.52 basis outside_partitions}
}
set utilization_below 0.02   ;# the outline snaps to the row and track grid
set utilization_above 0.05   ;# the outline counts the synthesized netlist, before repair, clock tree and hold buffers

# REPORTING
set failures 0

proc result {item passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "cell_shares: $failures items failed" : "cell_shares: every item passed"}]
  exit [expr {$failures ? 1 : 0}]
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    result inputs 0 "$name is not given"
    finish
  }
  return $::env($name)
}

# INPUTS
set level [setting TARGETS_LEVEL]
if {![dict exists $targets $level]} {
  result inputs 0 "TARGETS_LEVEL must be rcc_plane or rcc_top, not '$level'"
  finish
}
set target [dict get $targets $level]
set layout [setting TARGETS_DEF]
set lefs [setting TARGETS_LEFS]
set logs [setting TARGETS_LOGS]

set missing {}
foreach file [concat [list $layout] $lefs] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
set log_files [lsort [glob -nocomplain {*}$logs]]
if {[llength $log_files] == 0} {
  lappend missing "flow logs ($logs)"
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
} message]} {
  result inputs 0 "$layout cannot be read: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  result inputs 0 "$layout holds no design named $level"
  finish
}
result inputs 1 "$layout, [llength $log_files] flow logs"

# CELLS
# Standard cells are all instances but macros, taps, end caps and fill (decaps are fill in this kit).
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc um2 {width height} {
  return [expr {double($width) * $height / $::units / $::units}]
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set flavours [dict create R 0 L 0 SL 0]
set unknown {}
set hold_cells {}
set hold_area 0.0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    if {$name eq "rcc_plane"} {
      set partition_area [expr {$partition_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown $name
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} $name]} {
      lappend hold_cells [$inst getName]
      set hold_area [expr {$hold_area + $area}]
    } else {
      lappend strangers "[$inst getName] ($name)"
    }
  }
}
if {$cells == 0} {
  result inputs 0 "$layout holds no standard cells"
  finish
}

# HOLD BUFFERS
# Hold repair names its buffers hold<N>. That is taken as the flow's naming only when the flow's own logs show the
# repair, and its count of inserted buffers covers every buffer so named.
set inserted 0
set repairs 0
foreach log $log_files {
  set file [open $log]
  set text [read $file]
  close $file
  foreach {line count} [regexp -all -inline -line {RSZ-0032\]\s+Inserted (\d+) hold buffers} $text] {
    incr inserted $count
    incr repairs
  }
  incr repairs [regexp -all -line {RSZ-0033\]\s+No hold violations found} $text]
}
set found [llength $hold_cells]
set findings {}
if {$repairs == 0} {
  lappend findings "no hold repair in the flow's logs"
}
if {[llength $strangers] > 0} {
  lappend findings "hold<N> names on cells that are no buffers: [join [lrange $strangers 0 4] {, }]"
}
if {$found > $inserted} {
  lappend findings "$found buffers named hold<N>, but the logs insert $inserted"
}
if {$inserted > 0 && $found == 0} {
  lappend findings "the logs insert $inserted hold buffers, and none is named hold<N>"
}
result hold_buffers/naming [expr {[llength $findings] == 0}] [expr {[llength $findings] ? [join $findings {; }] : \
  "$found of the $inserted hold buffers that $repairs repair passes inserted remain, named hold<N>"}]

set limit [dict get $target hold_share]
set share [expr {$hold_area / $cell_area}]
result hold_buffers/share [expr {[llength $findings] == 0 && $share <= $limit}] \
  [format "%.2f%% of %.1f um2 of standard cells (%d buffers, %.1f um2), limit %.0f%%" \
    [expr {100 * $share}] $cell_area $found $hold_area [expr {100 * $limit}]]

# SLVT
set limit [dict get $target slvt_share]
set share [expr {double([dict get $flavours SL]) / $cells}]
result slvt_share [expr {[llength $unknown] == 0 && $share <= $limit}] [expr {[llength $unknown] ? \
  "cells of no known flavour: [join [lrange [lsort -unique $unknown] 0 4] {, }]" : \
  [format "%.2f%% of %d cells (%d SLVT, %d LVT, %d RVT), limit %.0f%%" [expr {100 * $share}] $cells \
    [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] [expr {100 * $limit}]]}]

# UTILIZATION
# A partition counts its standard cells over its core. The top counts its standard cells and SRAMs over the die
# less the partitions' outlines. Taps and fill count in neither.
set die [$block getDieArea]
set core [$block getCoreArea]
if {[dict get $target basis] eq "core"} {
  set used $cell_area
  set room [um2 [$core dx] [$core dy]]
  set basis "standard cells over the core"
} else {
  set used [expr {$cell_area + $macro_area}]
  set room [expr {[um2 [$die dx] [$die dy]] - $partition_area}]
  set basis "standard cells and SRAMs over the die less the partitions"
}
set planned [dict get $target utilization]
set low [expr {$planned - $utilization_below}]
set high [expr {$planned + $utilization_above}]
if {$room <= 0} {
  result utilization 0 "$layout leaves no room for cells"
  finish
}
set utilization [expr {$used / $room}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (%.1f of %.1f um2, %s), for %.0f%% (%.0f to %.0f%% allowed); %.1f%% with taps" \
    [expr {100 * $utilization}] $used $room $basis [expr {100 * $planned}] [expr {100 * $low}] [expr {100 * $high}] \
    [expr {100 * ($used + $tap_area) / $room}]]
finish
