# Shift constraints with scan enable arriving 4,500 ps after the mean core_clk arrival, too late for every load: a bad
# input of flat timing
source constraints/rcc_top.shift.sdc
set_input_delay {*}[at_mean_arrival core_clk] -max 4500 [get_ports scan_en]
