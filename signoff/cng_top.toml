include = "signoff/cng_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cng_top/synth.v"
odb = "build/cng_top/final.odb"
gds = "build/cng_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cng_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cng_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "cng_port"
lef = "build/cng_top/views/cng_port.lef"
gds = "build/cng_port/final.gds"
lib = { slow = "build/cng_top/views/cng_port_slow.lib", fast = "build/cng_top/views/cng_port_fast.lib", typical = "build/cng_top/views/cng_port_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location on the placed database"
