# CLOCKS
create_clock -name core_clk -period 1111.111 [get_ports core_clk]
create_clock -name plane_clk -period 1280 [get_ports plane_clk]
set_clock_uncertainty -setup 33.333 [get_clocks core_clk]
set_clock_uncertainty -setup 38.4 [get_clocks plane_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The specification's 60 ps at register clock pins, held on every pin of every clock tree at every corner, so
# that the tree is built to it at SS.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Functional mode holds scan shift and the test clock select off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# WEST EDGE, PLANE CLOCK
source /opt/signoff/sdc.tcl
set plane_outside [at_mean_arrival plane_clk]
set plane_inputs [get_ports {plane_valid plane_data*}]
set plane_outputs [get_ports {plane_credit plane_link_up}]
set_input_delay {*}$plane_outside -max 500 $plane_inputs
set_input_delay {*}$plane_outside -min 0 $plane_inputs
# The top's 450 ps counts from the plane clock pin, while this budget counts from the
# partition's own registers, which the plane clock reaches about 250 ps later (the plan's
# insertion). The output budget takes that offset as well as the 50 ps strip.
set_output_delay {*}$plane_outside -max 750 $plane_outputs
set_output_delay {*}$plane_outside -min 0 $plane_outputs

# EAST EDGE, CORE CLOCK
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {ring_ready core_rst_n}]
set east_outputs [get_ports {ring_valid ring_queue* ring_seq* ring_code* upd_* stat_*}]
set_input_delay {*}$core_outside -max 555 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 555 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# SCAN PORTS
# Chains 0 to 4 shift on plane_clk and 5 to 9 on core_clk. In functional mode their
# ports keep the share of the period that shift gives them, 40%.
set plane_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set plane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$plane_outside -max 512 $plane_scan_in
set_input_delay {*}$plane_outside -min 0 $plane_scan_in
set_output_delay {*}$plane_outside -max 512 $plane_scan_out
set_output_delay {*}$plane_outside -min 0 $plane_scan_out

set core_scan_in [get_ports {scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 444.444 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 444.444 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# PLANE RESET
# The plane reset pin is asynchronous and reaches only its two-flop synchronizer.
# It is bounded to one plane cycle, and its hold check is cut. The zero input delay
# only gives the bound a start point.
set_input_delay -clock plane_clk 0 [get_ports plane_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports plane_rst_n]
set_false_path -hold -from [get_ports plane_rst_n]

# FIFO CROSSING, PLANE TO CORE
# Gray write pointer, plane reset and link state into their synchronizers in the core
# clock. One core cycle keeps the pointer bits within one sample of each other.
set core_first_stages [get_pins -hierarchical {*u_write_sync*stage1_q*/D *u_plane_reset_sync*stage1_q*/D *u_link_sync*stage1_q*/D}]
set_max_delay 1111.111 -ignore_clock_latency -from [get_clocks plane_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks plane_clk] -to $core_first_stages

# FIFO storage is read through a mux whose select follows the synchronized write
# pointer, so an entry has been stable for two core cycles before it is taken.
set storage [get_cells -hierarchical *u_fifo*g_entry*entry_q*]
set_max_delay 1111.111 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
set_false_path -hold -from $storage -to [get_clocks core_clk]

# FIFO CROSSING, CORE TO PLANE
# Gray read pointer and the core halt into their synchronizers in the plane clock,
# bounded to one core cycle like the write side.
set plane_first_stages [get_pins -hierarchical {*u_read_sync*stage1_q*/D *u_core_halt_sync*stage1_q*/D}]
set_max_delay 1111.111 -ignore_clock_latency -from [get_clocks core_clk] -to $plane_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $plane_first_stages
