include = "signoff/cng_port.limits.toml"
design = "designs/cng_port.json"

[files]
synth = "build/cng_port/synth.v"
odb = "build/cng_port/final.odb"
gds = "build/cng_port/final.gds"

# partition budgets, derived from the top's in the specification
[[timing.port]]
name = "deq_*"
input_ns = [0.0, 0.465]

[[timing.port]]
name = "fwd_*"
output_ns = [0.0, 0.415]

[[timing.port]]
name = "fb_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "tod_ns"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "port_index"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "core_rst"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
