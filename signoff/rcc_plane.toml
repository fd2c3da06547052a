include = "signoff/rcc_plane.limits.toml"
design = "designs/rcc_plane.json"

[files]
synth = "build/rcc_plane/synth/rcc_plane.v"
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
