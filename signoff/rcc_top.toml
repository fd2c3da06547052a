include = "signoff/rcc_top.limits.toml"
design = "design.json"

[files]
synth = "build/rcc_top/1_synth.v"
def = "build/rcc_top/route/rcc_top.def"
gds = "build/rcc_top/gds/rcc_top.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/sram/fakeregfile_32x46.sv"]

[[macro]]
name = "rcc_plane"
lef = "build/rcc_plane/views/rcc_plane.lef"
gds = "build/rcc_plane/gds/rcc_plane.gds"
lib = { slow = "build/rcc_plane/views/rcc_plane_SS.lib", fast = "build/rcc_plane/views/rcc_plane_FF.lib", typical = "build/rcc_plane/views/rcc_plane_TT.lib" }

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

# SCAN PORTS, FUNCTIONAL
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
