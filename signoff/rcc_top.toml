include = "signoff/rcc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rcc_top/1_synth.v"
def = "build/rcc_top/route/rcc_top.def"
gds = "build/rcc_top/gds/rcc_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]
lib = { typical = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["model/sram/fakeregfile_32x46.sv"]
lib = { typical = "build/lib/fakeregfile_32x46.lib" }

[[macro]]
name = "rcc_plane"
lef = "build/rcc_plane/views/rcc_plane.lef"
gds = "build/rcc_plane/gds/rcc_plane.gds"
lib = { slow = "build/rcc_plane/views/rcc_plane_SS.lib", fast = "build/rcc_plane/views/rcc_plane_FF.lib", typical = "build/rcc_plane/views/rcc_plane_TT.lib" }

# BANK UPDATE PIPELINE BENCH
# Passes of one queue at distances 1, 2 and 3, with and without walker visits among them, the job and
# event rooms under back-pressure, the walker's stall rule to the cycle, a second copy of a run's last
# sequence that shares its slot with the next window's last, and groups led by a stale record from the
# block below the head's, whose mates from the head on must post.
[[extra_bench]]
top = "rcc_update_tb"
files = ["model/rcc_ref_model.sv", "tests/update/rcc_update_tb.sv"]
plusargs = ["+test=distance +seed=3", "+test=distance +seed=5", "+test=rooms +seed=7", "+test=rooms +seed=12", "+test=stall +seed=1", "+test=inject +seed=1", "+test=window +seed=1", "+test=stale +seed=1", "+test=stale +seed=2"]

# AXI4-LITE BENCH
# Requests open on every channel at once, with gaps and back-pressure, so that every register slice
# fills its skid entry and passes transfers on consecutive edges; a core reset amid traffic; and the
# first access after power-up from legal power-up states.
[[extra_bench]]
top = "rcc_axi_tb"
files = ["tests/axi/rcc_axi_tb.sv"]
plusargs = ["+test=stream +seed=1", "+test=stream +seed=2", "+test=reset +seed=3", "+test=powerup +start=stopped +seed=1", "+test=powerup +start=busy +seed=2", "+test=powerup +start=running +seed=3"]

# RATE BENCH
# Runs of one bank posted back to back, one plane's records for one bank at the plane's full rate, the
# four planes into one bank, the four planes' stream into one bank at the requirement's rate, and a lost
# head declared at light load and beside a streaming plane.
[[extra_bench]]
top = "rcc_rate_tb"
files = ["tests/ports/rcc_rate_tb.sv"]
plusargs = ["+test=bank_run", "+test=bank_run16", "+test=plane_run", "+test=plane_mixed", "+test=planes_turn", "+test=bank_fill", "+test=bank_rate +seed=1", "+test=lost_light", "+test=lost_sparse", "+test=lost_stream"]

# LOST-COMPLETION BENCH
# Heads that arrive late but within the limit, at offsets around the visit that sweep the pipeline's
# bypasses, and a head that never arrives.
[[extra_bench]]
top = "rcc_lost_tb"
files = ["tests/ports/rcc_lost_tb.sv"]
plusargs = ["+test=late +seed=1", "+test=missing +seed=2", "+test=near +seed=3", "+test=near +seed=4 +hol=1", "+test=late +seed=5 +hol=8"]

[[mode]]
name = "func"
sdc = ["constraints/rcc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcc_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0 by the interface"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[7]", "s_axi_wdata[15]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]"]
reason = "registers are word aligned, so the two low address bits are not decoded, and no register field of the interface's map holds these data bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "the core reset pin is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["plane_rst_n*"]
to = ["u_plane*.plane_rst_n"]
reason = "each plane reset pin goes straight to its partition's pin; the partition's own sign-off checks it into the partition's reset synchronizer"

# SCAN PORTS, FUNCTIONAL
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
