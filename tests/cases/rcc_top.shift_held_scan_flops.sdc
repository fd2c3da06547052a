# Shift constraints that hold scan enable at 1 on the scan flops' enable pins and leave the clock gates' test pins free,
# as release 1.1 did: a bad input of flat timing
source constraints/rcc_top.shift.sdc
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
