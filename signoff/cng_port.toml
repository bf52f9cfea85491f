include = "signoff/cng_port.limits.toml"
design = "designs/cng_port.json"

[files]
synth = "build/cng_port/synth.v"
odb = "build/cng_port/final.odb"
gds = "build/cng_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cng_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cng_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location on the placed database"
