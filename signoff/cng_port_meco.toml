include = "signoff/cng_port.limits.toml"
design = "build/cng_port_meco/design.json"

# The trial metal-only ECO on the partition after the kit update, with its
# patched RTL and testbench. The netlist of the patched RTL is the reference
# for equivalence.
[files]
synth = "build/cng_port_meco/synth.v"
odb = "build/cng_port_meco/final.odb"
gds = "build/cng_port_meco/final.gds"

[frozen]
start = "build/cng_port_eco/final.odb"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "a metal-only ECO connects spare cells and routes the nets it touched, so every cell, fill included, keeps its master and place, and the ports, pins and clock tree stay as after the kit update"

# timing at the kit update's extraction rules, M2 to M6 at 108% capacitance
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[[goal]]
figure = "meco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# A spare input that should follow the new state bit is put on its
# cluster's tie net instead.
[[fault]]
name = "wrong_spare_connection"
build = "tests/faults/meco_wrong_spare.sh cng_port_meco"
fails = "equiv"
needs = ["build/cng_port_meco/final.odb", "build/cng_port_meco/connections.txt"]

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
