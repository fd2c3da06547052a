kind = "block"
kit = "asap7"
cells = 22000                  # ceiling, twice the planned 11,000 cells

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = ["plane_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
min = 4090.0
max = 4091.5
