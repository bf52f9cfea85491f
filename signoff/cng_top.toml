include = "signoff/cng_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cng_top/synth.v"
odb = "build/cng_top/final.odb"
gds = "build/cng_top/final.gds"

# budgets in the modes that the locked limits leave open: scan ports in func
# are ordinary pins of their clock, and the functional ports keep their
# budgets in shift
[[timing.port]]
name = "scan_in_3"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out_3"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "deq_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "fwd_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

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
lef = "build/cng_port/views/cng_port.lef"
gds = "build/cng_port/final.gds"
lib = { slow = "build/cng_port/views/cng_port.slow.lib", fast = "build/cng_port/views/cng_port.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location on the placed database"
