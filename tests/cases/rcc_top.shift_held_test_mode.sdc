# Shift constraints that hold test_mode at 1 by case analysis instead of timing it into the cfg_clk clock gate's test
# pin: a bad input of flat timing
source constraints/rcc_top.shift.sdc
set_case_analysis 1 [get_ports test_mode]
