include = "signoff/rcc_plane.limits.toml"
design = "designs/rcc_plane.json"

[files]
synth = "build/rcc_plane/1_synth.v"
def = "build/rcc_plane/route/rcc_plane.def"
gds = "build/rcc_plane/gds/rcc_plane.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/sram/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rcc_plane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_plane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT BUDGETS
# Derived in the plan: half a core cycle on each side of the east boundary; on the west edge
# the plane's 450 ps plus the top's port strip, and for outputs the planned plane-clock insertion.
[[timing.port]]
name = ["plane_valid", "plane_data*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["plane_credit", "plane_link_up"]
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["ring_ready", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_*", "upd_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock mux or test-only logic; the pin keeps its test control set equal to the top's, and the shift constraints hold it"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code through two-flop synchronizers, so one bit changes at a time"

[[crossing]]
scheme = "reset"
from = ["plane_rst_n"]
to = ["u_plane_reset.stage1_q"]
reason = "the plane reset pin is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.core_halt_q", "u_plane_reset.stage2_q", "u_rx.link_up_q"]
reason = "level signals that each side holds for many cycles: the core halt, the synchronized plane reset and the link state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_q"]
reason = "FIFO words are written before the write pointer that covers them, and the core side reads an entry only once the synchronized write pointer has passed it"

# PARTITION BENCH
[[extra_bench]]
top = "rcc_plane_tb"
files = ["tests/plane/rcc_plane_tb.sv"]
plusargs = ["+test=stream +seed=1", "+test=window +seed=2", "+test=reset +seed=3", "+test=window +seed=4"]
timescale = "1ns/1ps"
