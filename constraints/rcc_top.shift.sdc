# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
foreach plane {0 1 2 3} {
    create_clock -name plane_clk$plane -period 5000 [get_ports plane_clk$plane]
}

# A flat netlist may join the levels of the hierarchy with a dot.
set level /
if {![llength [get_cells -quiet u_cfg_clock/u_gate/u_icg]]} { set level . }
set cfg_root [get_pins u_cfg_clock${level}u_gate${level}u_icg/GCLK]

# In shift test_mode holds the clock gate open, so cfg_clk is an undivided copy of core_clk on the gate's output.
# Paths between the two are timed within one shift cycle, as functional mode times them within one core cycle.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 1 $cfg_root

# The forwarded copy at its port is the reference of the AXI4-Lite budgets.
create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The specification's 60 ps at register clock pins, held on every pin of every clock tree at every corner, so
# that the tree is built to it at SS.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Scan shift: test mode holds the configuration clock gate open and every chain shifts. No pin is held by case
# analysis. Scan enable is a timed input, so its tree is timed to every scan flop and clock gate, and the
# functional paths are timed at the shift period as well, as a capture at shift speed takes them. test_mode
# reaches only the configuration clock gate's test pin. Held at 1 there, it would leave the gate no rising edge
# in a timer that takes the kit's gate by its conditional arcs, which describe only the falling one (OpenSTA),
# and the cfg_clk registers would lose the clock latency before the gate. The gate is open in shift by the
# definition of cfg_clk above, and test_mode is timed into its test pin as an input of the core clock.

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
set_load 8 [all_outputs]

# SCAN CHAINS BY CLOCK
# Chains 10K to 10K+4 shift on plane clock K, chain 40 on cfg_clk and the rest on core_clk.
foreach plane {0 1 2 3} {
    for {set chain 0} {$chain < 5} {incr chain} {
        lappend chains(plane_clk$plane) [expr {10 * $plane + $chain}]
        lappend chains(core_clk) [expr {10 * $plane + 5 + $chain}]
    }
}
set chains(cfg_clk) {40}
for {set chain 41} {$chain < 80} {incr chain} { lappend chains(core_clk) $chain }

# WEST EDGE AND PLANE CHAINS, PLANE CLOCKS
source /opt/signoff/sdc.tcl
foreach plane {0 1 2 3} {
    set outside [at_mean_arrival plane_clk$plane]
    set scan_in [lmap chain $chains(plane_clk$plane) { string cat "scan_in\[" $chain "\]" }]
    set scan_out [lmap chain $chains(plane_clk$plane) { string cat "scan_out\[" $chain "\]" }]
    set inputs [get_ports "plane_valid$plane plane_data$plane* $scan_in"]
    set outputs [get_ports "plane_credit$plane plane_link_up$plane $scan_out"]
    set_input_delay {*}$outside -max 2000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# EAST EDGE AND CORE CHAINS, CORE CLOCK
set core_outside [at_mean_arrival core_clk]
set scan_in [lmap chain $chains(core_clk) { string cat "scan_in\[" $chain "\]" }]
set scan_out [lmap chain $chains(core_clk) { string cat "scan_out\[" $chain "\]" }]
# Scan enable and test mode take the core clock's budget. The plane-clock flops and gates in the partitions
# and the cfg_clk ones take it at their next edge, since shift runs every clock in phase.
set core_inputs [get_ports "cpl_ready evt_ready scan_en test_mode $scan_in"]
set core_outputs [get_ports "cpl_valid cpl_data* evt_valid evt_queue* evt_cause $scan_out"]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CONFIGURATION CHAINS, CFG_CLK
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {scan_in[40]}]
set cfg_outputs [get_ports {scan_out[40]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# NORTH EDGE, FORWARDED CONFIGURATION CLOCK
set axi_outside [at_mean_arrival cfg_clk_out]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# As in functional mode, each asynchronous reset pin reaches only its synchronizers. It is bounded
# to one functional cycle of the clock that it resets, and its hold check is cut. The zero input
# delay only gives the bound a start point.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1111.111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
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
    # one functional core cycle, as the partition's own shift constraints bound them.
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
