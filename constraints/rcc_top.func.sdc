# CLOCKS
create_clock -name core_clk -period 1111.111 [get_ports core_clk]
foreach plane {0 1 2 3} {
    create_clock -name plane_clk$plane -period 1280 [get_ports plane_clk$plane]
}

# A flat netlist may join the levels of the hierarchy with a dot.
set level /
if {![llength [get_cells -quiet u_cfg_clock/u_gate/u_icg]]} { set level . }
set cfg_root [get_pins u_cfg_clock${level}u_gate${level}u_icg/GCLK]

# The clock gate passes every second core_clk pulse, so cfg_clk rises with core_clk and is high for the
# first half of every second core cycle. It is defined on the gate's output, where its tree starts.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} $cfg_root

# The forwarded copy at its port is the reference of the AXI4-Lite budgets.
create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 33.333 [get_clocks core_clk]
set_clock_uncertainty -setup 66.667 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -setup 38.4 [get_clocks plane_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The specification's 60 ps at register clock pins, held on every pin of every clock tree at every corner, so
# that the tree is built to it at SS.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Functional mode holds scan shift off, and the clock gate follows its enable register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macros have a typical view only. Their delays and checks take the kit cells' own
# ratios from TT to SS (1.497) and to FF (0.717), each with the 5% on top. One set serves both corners:
# late delays and both checks as at SS, early delays as at FF.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.572 $macros
set_timing_derate -early -cell_delay 0.681 $macros
set_timing_derate -late -cell_check 1.572 $macros
set_timing_derate -early -cell_check 1.572 $macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports {plane_credit* plane_link_up* scan_out*}]
set_load 8 [get_ports {cpl_valid cpl_data* evt_valid evt_queue* evt_cause cfg_clk_out}]
set_load 8 [get_ports -filter "direction == output" s_axi_*]

# WEST EDGE, PLANE CLOCKS
source /opt/signoff/sdc.tcl
foreach plane {0 1 2 3} {
    set outside [at_mean_arrival plane_clk$plane]
    set inputs [get_ports "plane_valid$plane plane_data$plane*"]
    set outputs [get_ports "plane_credit$plane plane_link_up$plane"]
    set_input_delay {*}$outside -max 450 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 450 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# EAST EDGE, CORE CLOCK
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {cpl_ready evt_ready}]
set east_outputs [get_ports {cpl_valid cpl_data* evt_valid evt_queue* evt_cause}]
set_input_delay {*}$core_outside -max 500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 440 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# NORTH EDGE, FORWARDED CONFIGURATION CLOCK
set axi_outside [at_mean_arrival cfg_clk_out]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1200 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1200 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# The configuration reset register runs on core_clk but changes only on a core edge on which cfg_clk
# rises, or while cfg_clk is stopped, so a change reaches the AXI4-Lite outputs a whole cfg_clk cycle
# before the next cfg_clk_out edge. Setup is counted from one core edge earlier and hold stays on the
# launch edge. The AXI4-Lite bench asserts the condition at every core edge.
set cfg_reset [get_cells cfg_rst_n_q*]
set_multicycle_path -setup -start 2 -from $cfg_reset -to $axi_outputs
set_multicycle_path -hold -start 1 -from $cfg_reset -to $axi_outputs

# SCAN PORTS
# Chains 10K to 10K+4 shift on plane clock K, chain 40 on cfg_clk and the rest on
# core_clk. In functional mode their ports keep the share of the period that shift gives
# them, 40%.
foreach plane {0 1 2 3} {
    for {set chain 0} {$chain < 5} {incr chain} {
        lappend chains(plane_clk$plane) [expr {10 * $plane + $chain}]
        lappend chains(core_clk) [expr {10 * $plane + 5 + $chain}]
    }
}
set chains(cfg_clk) {40}
for {set chain 41} {$chain < 80} {incr chain} { lappend chains(core_clk) $chain }

# The periods are written out, because a generated clock has no period yet while the file is read.
array set periods {core_clk 1111.111 cfg_clk 2222.222 plane_clk0 1280 plane_clk1 1280 plane_clk2 1280 plane_clk3 1280}
foreach clock [array names chains] {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * $periods($clock)}]
    set scan_in [get_ports [lmap chain $chains($clock) { string cat "scan_in\[" $chain "\]" }]]
    set scan_out [get_ports [lmap chain $chains($clock) { string cat "scan_out\[" $chain "\]" }]]
    set_input_delay {*}$outside -max $budget $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set_output_delay {*}$outside -max $budget $scan_out
    set_output_delay {*}$outside -min 0 $scan_out
}

# RESETS
# The core reset pin is asynchronous and reaches only its two-flop synchronizer.
# It is bounded to one core cycle, and its hold check is cut. The zero input delay
# only gives the bound a start point.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1111.111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Each plane reset pin is asynchronous and goes straight to its partition, which
# synchronizes it. The top part is bounded to one plane cycle, and hold is cut.
foreach plane {0 1 2 3} {
    set_input_delay -clock plane_clk$plane 0 [get_ports plane_rst_n$plane]
    set_max_delay 1280 -ignore_clock_latency -from [get_ports plane_rst_n$plane]
    set_false_path -hold -from [get_ports plane_rst_n$plane]
}

# PARTITION CROSSINGS
# Where the partitions are read as netlists, as in flat timing, each copy's FIFO crossings between its plane
# clock and core_clk take the bounds of the partition's own constraints. With the partitions as timing views
# there are no cells below them, the views carry the crossings, and nothing is set here.
if {[llength [get_cells -quiet u_plane*/*]]} {
    set core_first_stages [get_pins {u_plane*/*u_write_sync*stage1_q*/D u_plane*/*u_plane_reset_sync*stage1_q*/D u_plane*/*u_link_sync*stage1_q*/D}]
    set storage [get_cells u_plane*/*u_fifo*g_entry*entry_q*]
    set plane_first_stages [get_pins {u_plane*/*u_read_sync*stage1_q*/D u_plane*/*u_core_halt_sync*stage1_q*/D}]

    # Gray write pointer, plane reset and link state into their synchronizers in the core clock, bounded to
    # one core cycle, as the partition's own constraints bound them.
    set_max_delay 1111.111 -ignore_clock_latency -from [get_clocks plane_clk*] -to $core_first_stages
    set_false_path -hold -from [get_clocks plane_clk*] -to $core_first_stages

    # FIFO storage is read through a mux whose select follows the synchronized write pointer, so an entry
    # has been stable for two core cycles before it is taken.
    set_max_delay 1111.111 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
    set_false_path -hold -from $storage -to [get_clocks core_clk]

    # Gray read pointer and the core halt into their synchronizers in the plane clock, bounded like the
    # write side.
    set_max_delay 1111.111 -ignore_clock_latency -from [get_clocks core_clk] -to $plane_first_stages
    set_false_path -hold -from [get_clocks core_clk] -to $plane_first_stages
}
