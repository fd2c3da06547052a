kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000 own cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_32x46 = 0.5 }

# CLOCKS, FUNCTIONAL
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111111
uncertainty_ns = [0.008, 0.03333]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 2.222222
uncertainty_ns = [0.008, 0.06667]

[[timing.clock]]
name = ["plane_clk*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# WEST EDGE, PLANE PORTS
[[timing.port]]
name = ["plane_valid*", "plane_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["plane_credit*", "plane_link_up*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 3.0

# EAST EDGE, POSTED COMPLETIONS AND EVENTS
[[timing.port]]
name = ["cpl_ready", "evt_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["cpl_*", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.44]
load_ff = 8.0

# NORTH EDGE, AXI4-LITE
[[timing.port]]
name = ["s_axi_*", "cfg_clk_out"]
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# CLOCK, RESET AND TEST PINS, FUNCTIONAL
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# EVERY PORT, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# THROUGHPUT, WORKLOAD RUN
[[goal]]
figure = "bench_posted_per_cycle"
min = 0.995

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
min = 47549.0
max = 47551.0
