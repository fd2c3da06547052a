source flow/lib/flow.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/rcc_top/setup.tcl

load_netlist
tee -quiet -file $flow_reports/netlist_cells.txt report_cell_summary

# OUTLINE
lassign [site_size $site_name] site_width row_height
set partitions [sort_by_name [instances_of_master rcc_plane]]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Places snap to 2.16 um, where the rows and the M4 tracks of both levels line up, so the partitions' pins sit on the top's tracks.
set pitch_grid 2.16
if {abs($partition_height / $pitch_grid - round($partition_height / $pitch_grid)) > 1e-6} {
  error [format "the partition height %.3f um is not a multiple of %.2f um, so its pins would miss the top's tracks" $partition_height $pitch_grid]
}
set margin_x [snap $core_margin 0.432]
set margin_y [snap $core_margin [expr {2 * $row_height}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $flow_platform/openRoad/make_tracks.tcl

# PARTITIONS
# One column at the west edge, plane 0 at the north. The channels stay at their least, because the crossbar
# spans the column from plane 0 to bank 3, and the column is centred on the height, so the post arbiter at
# mid-height sits equally far from every bank. The height left above and below it goes to the banks.
set partition_pitch [snap [expr {$partition_height + $partition_channel}] $pitch_grid]
set column_height [expr {4 * $partition_height + 3 * ($partition_pitch - $partition_height)}]
if {$column_height > $die_height} {
  error [format "the partition column (%.2f um) is taller than the die (%.2f um)" $column_height $die_height]
}
set north_strip [snap [expr {($die_height - $column_height) * $north_share}] $pitch_grid]
set column_top [expr {$die_height - $north_strip}]
foreach inst $partitions {
  regexp {([0-9]+)$} [$inst getName] -> plane
  set y [expr {$column_top - $partition_height - $plane * $partition_pitch}]
  place_macro -macro_name [$inst getName] -location [list $port_strip $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
write_report outline.txt [format "die %.3f x %.3f um (1:%.2f), partition %.3f x %.3f um, channel %.2f um, north strip %.2f um, south strip %.2f um\n" \
  $die_width $die_height [expr {$die_height / $die_width}] $partition_width $partition_height \
  [expr {$partition_pitch - $partition_height}] $north_strip [expr {$column_top - $column_height}]]

# BANKS
# Bank k lies beside partition k. Its ring RAMs stand in two columns facing each other across the bank logic,
# the west column mirrored so that its pins face east, and the state RAM sits in the middle beside the update loop.
# At 1:3 the strip east of the column is too narrow to hold a bank beside its partition, so the banks share
# the height between a strip for the AXI slave and register file in the north and one for the scan ports in
# the south, in four equal rows. Bank 0 and bank 3 reach into the end strips, and each bank stays beside its
# partition. The gaps between the rows hold the bank inputs and, at mid-height, the post arbiter.
set row_top [expr {$die_height - $axi_strip}]
set bank_row [expr {($row_top - $scan_strip) / [llength $partitions]}]
set bank_middles {}
for {set bank 0} {$bank < [llength $partitions]} {incr bank} {
  lappend bank_middles [snap [expr {$row_top - ($bank + 0.5) * $bank_row}] $pitch_grid]
}
set strip_left [expr {$port_strip + $partition_width + $skid_lane}]
set ring_master [[ord::get_db] findMaster fakeregfile_128x64]
set ring_width [microns [$ring_master getWidth]]
set ring_height [microns [$ring_master getHeight]]
set state_master [[ord::get_db] findMaster fakeregfile_32x46]
set state_width [microns [$state_master getWidth]]
set state_height [microns [$state_master getHeight]]
set west_column [snap $strip_left 0.432]
# The west column's pins, mirrored onto its east edge, fall between the M3 and M5 tracks, and the router
# reaches them along M4. In R0 on the 0.432 um grid the east column's pins fell on an M5 track, and their
# vias crowded the RAM's obstruction (3,624 router markers). The east column therefore takes the west
# column's pin phase in the 0.144 um period of those tracks.
set track_period 0.144
set pin_box [[$ring_master findMTerm {wdata_in[0]}] getBBox]
set pin_width [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
set pin_phase [expr {fmod($west_column + $ring_width - $pin_width, $track_period)}]
set east_column [expr {floor(($die_width - $east_lane - $ring_width - $pin_phase) / $track_period) * $track_period + $pin_phase}]
set east_column [expr {round($east_column * 1000) / 1000.0}]
set fence_width [expr {$east_column - $west_column - $ring_width - 2 * $ram_hold_room}]
if {$fence_width < 2 * $state_width} {
  error [format "the bank logic between the RAM columns is %.2f um wide, too narrow for the state RAM and its loop" $fence_width]
}
foreach inst [sort_by_name [instances_of_master fakeregfile_128x64]] {
  regexp {u_bank([0-9]+)\..*g_ring\\?\[([0-9]+)\\?\]} [$inst getName] -> bank ring
  set middle [lindex $bank_middles $bank]
  set y [expr {$ring % 2 == 0 ? $middle : $middle - $ring_height}]
  if {$ring < 2} {
    place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}
foreach inst [instances_of_master fakeregfile_32x46] {
  regexp {u_bank([0-9]+)\.} [$inst getName] -> bank
  set middle [lindex $bank_middles $bank]
  set x [snap [expr {($west_column + $ring_width + $east_column - $state_width) / 2}] 0.432]
  set y [snap [expr {$middle - $state_height / 2}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# BANK FENCES
# Each bank's update loop and post engine stay between its own RAM columns, next to the state and ring RAMs
# that they read, so the state loop and the ring read keep their wires short. The input registers stay free
# towards the crossbar.
set block [block]
foreach inst [instances_of_master fakeregfile_32x46] {
  regexp {^(u_bank[0-9]+)\.} [$inst getName] -> bank
  set middle [microns [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
  set fence [odb::dbRegion_create $block ${bank}_core]
  $fence setRegionType EXCLUSIVE
  odb::dbBox_create $fence [dbu [expr {$west_column + $ring_width + $ram_hold_room}]] [dbu [expr {$middle - $ring_height}]] \
    [dbu [expr {$east_column - $ram_hold_room}]] [dbu [expr {$middle + $ring_height}]]
  set area 0.0
  foreach member [$block getInsts] {
    if {![[$member getMaster] isBlock] && [matches_any [$member getName] [lmap unit $bank_fenced_units {string cat $bank . $unit .*}]]} {
      $fence addInst $member
      set area [expr {$area + [microns [[$member getMaster] getWidth]] * [microns [[$member getMaster] getHeight]]}]
    }
  }
  puts [format "fence %s: %.1f um2 of cells" [$fence getName] $area]
}

# WEST STRIP
# The strip between the die edge and the partitions holds only the plane ports' buffers. It is an empty fence,
# which keeps the placer's logic out, and the port buffers join it where they stand.
set die [$block getDieArea]
set west_strip [odb::dbRegion_create $block west_strip]
$west_strip setRegionType EXCLUSIVE
odb::dbBox_create $west_strip [$die xMin] [$die yMin] [dbu $port_strip] [$die yMax]

# KEEP-OUTS
# The channels between partitions and a strip at each SRAM's pin edge have no rows. Blockages kept only
# global placement out, and repair and legalizing then put logic into them.
for {set plane 0} {$plane < [llength $partitions] - 1} {incr plane} {
  set upper [[lindex $partitions $plane] getBBox]
  set lower [[lindex $partitions [expr {$plane + 1}]] getBBox]
  cut_rows_in [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "rcc_plane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    cut_rows_in [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $ram_hold_room]}] [$box yMax]
  } else {
    cut_rows_in [expr {[$box xMin] - [dbu $ram_hold_room]}] [$box yMin] [$box xMin] [$box yMax]
  }
}

# PINS
place_level_pins

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0.432 -halo_width_y 0.27

check_macros
save_stage
