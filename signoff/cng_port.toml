include = "signoff/cng_port.limits.toml"
design = "designs/cng_port.json"

[files]
synth = "build/cng_port/synth.v"
odb = "build/cng_port/final.odb"
gds = "build/cng_port/final.gds"

# Die, core, macros and pins are those of release 1.0 (the floorplan reads
# them from this file), and nothing may move them.
[frozen]
start = "flow/cng_port/outline_pins.def"
keep = ["outline", "pins", "pin_order"]
reason = "the outline and every pin are release 1.0's, held for chip integration; spares and changes since 1.0 fit inside them"

# partition budgets, derived from the top's in the specification
[[timing.port]]
name = "deq_*"
input_ns = [0.0, 0.465]

[[timing.port]]
name = "fwd_*"
output_ns = [0.0, 0.415]

[[timing.port]]
name = "fb_*"
input_ns = [0.015, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "tod_ns"
input_ns = [0.015, 0.55]

[[timing.port]]
name = "port_index"
input_ns = [0.015, 0.55]

[[timing.port]]
name = "core_rst"
input_ns = [0.015, 0.55]

[[timing.port]]
name = "ring_*"
input_ns = [0.015, 5.0]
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

[[allow]]
what = "constant_output"
names = ["fb_desc[0]", "fb_desc[1]", "fb_desc[2]", "fb_desc[3]"]
reason = "the feedback type field is always 0x1, a congestion notification (Pongola-CNG interface, Feedback)"

[[crossing]]
scheme = "synchroniser"
from = ["req_reg"]
reason = "the ring node holds its register request until it sees the acknowledge, and the register block takes it through a two-flop synchronizer (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "synchroniser"
from = ["ack_reg"]
reason = "the register block holds its acknowledge until it sees the request low, and the ring node takes it through a two-flop synchronizer (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_reg"]
reason = "the ring node synchronizes the core reset, so that it answers with status 2 while the core domain is in reset (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "qualified"
from = ["req_address[*]_reg", "req_write_reg", "req_data[*]_reg"]
reason = "address, write flag and write data are stable from before the request rises until the acknowledge is seen, and the register block uses them only in the access that its synchronized request starts (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "qualified"
from = ["ack_status[*]_reg", "ack_data[*]_reg"]
reason = "status and read data are loaded at the access and held until the next one, and the ring node takes them only once its synchronized acknowledge is high (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "static"
from = ["port_index"]
reason = "the strap is tied at the top and never changes, so the ring node compares it with the packet's station without a synchronizer (Pongola-CNG specification, Register access)"
