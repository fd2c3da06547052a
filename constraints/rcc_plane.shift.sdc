# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name plane_clk -period 5000 [get_ports plane_clk]
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The specification's 60 ps at register clock pins, held on every pin of every clock tree at every corner, so
# that the tree is built to it at SS.
set_max_transition -clock_path 60 [all_clocks]

# MODE
# Scan shift: the test clock select is on and every chain shifts. Scan enable is not held. It is a timed input,
# so its tree is timed to every scan flop and clock gate, and the functional paths are timed at the shift period
# as well, as a capture at shift speed takes them.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# WEST EDGE AND PLANE CHAINS, PLANE CLOCK
source /opt/signoff/sdc.tcl
set plane_outside [at_mean_arrival plane_clk]
set plane_inputs [get_ports {plane_valid plane_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set plane_outputs [get_ports {plane_credit plane_link_up scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$plane_outside -max 2000 $plane_inputs
set_input_delay {*}$plane_outside -min 0 $plane_inputs
set_output_delay {*}$plane_outside -max 2000 $plane_outputs
set_output_delay {*}$plane_outside -min 0 $plane_outputs

# EAST EDGE AND CORE CHAINS, CORE CLOCK
set core_outside [at_mean_arrival core_clk]
# Scan enable takes the core clock's budget. The plane-clock flops and gates take it at the next plane clock
# edge, since shift runs the two clocks in phase.
set core_inputs [get_ports {core_rst_n ring_ready scan_en scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {ring_valid ring_queue* ring_seq* ring_code* upd_* stat_* scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# PLANE RESET
# As in functional mode, the asynchronous reset pin reaches only its synchronizer. It is bounded
# to one functional plane cycle, and its hold check is cut.
set_input_delay -clock plane_clk 0 [get_ports plane_rst_n]
set_max_delay 1280 -ignore_clock_latency -from [get_ports plane_rst_n]
set_false_path -hold -from [get_ports plane_rst_n]

# FIFO CROSSING, PLANE TO CORE
# Gray write pointer, plane reset and link state into their synchronizers in the core
# clock. The bound stays at one functional core cycle, so the layout serves both modes.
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
# bounded to one functional core cycle like the write side.
set plane_first_stages [get_pins -hierarchical {*u_read_sync*stage1_q*/D *u_core_halt_sync*stage1_q*/D}]
set_max_delay 1111.111 -ignore_clock_latency -from [get_clocks core_clk] -to $plane_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $plane_first_stages
