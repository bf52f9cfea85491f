include = ["signoff/cng_top.limits.toml", "signoff/cng_top.bumps.toml"]
design = "design.json"
patience = 4

# The ECO of the kit update on the signed top, over the partition's ECO
# views. The netlist stays the frozen one, since the ECO changes no function.
[files]
synth = "build/cng_top/synth.v"
odb = "build/cng_top_eco/final.odb"
gds = "build/cng_top_eco/final.gds"

# Outline, pins and their order stay as signed, and every change of logic is
# a resize, buffer or inverter pair. Cell placement is not listed, because
# each cell that the ECO legalizes would need its own exception; the
# partitions are held fixed by the ECO stage instead.
[frozen]
start = "build/cng_top/final.odb"
keep = ["ports", "logic", "outline", "pins", "pin_order", "placement"]
reason = "every cell of the signed database, the macros included, keeps its place: sizing keeps each cell's footprint, and a resized cell that no longer fits takes its old size back; fill is placed again after routing"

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
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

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
lef = "build/cng_port_eco/views/cng_port.lef"
gds = "build/cng_port_eco/final.gds"
lib = { slow = "build/cng_port_eco/views/cng_port.slow.lib", typical = "build/cng_port_eco/views/cng_port.typical.lib", fast = "build/cng_port_eco/views/cng_port.fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_port7/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location on the placed database, which puts the hub's segment between the scan ports and partition 7. A partition reads its chain inputs only in shift, as its own proof with scan_en at 0 shows."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released on core_clk by the hub's two-flop reset synchronizer (Pongola-CNG specification, Clocks, modes and resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released on ring_clk by the hub's two-flop reset synchronizer (Pongola-CNG specification, Clocks, modes and resets)"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift every scan flop loads its scan input, so the reset reaches no chain, and the two flops of each reset synchronizer are not scan flops (Pongola-CNG specification, Test)"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.req_reg"]
reason = "the hub's ring node holds its register request until it sees the acknowledge, and the register block takes it through a two-flop synchronizer (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.ack_reg"]
reason = "the hub's register block holds its acknowledge until it sees the request low, and the ring node takes it through a two-flop synchronizer (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "synchroniser"
from = ["u_hub.core_rst_reg"]
reason = "the hub's ring node synchronizes the core reset, so that it answers with status 2 while the core domain is in reset (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "qualified"
from = ["u_hub.req_address[*]_reg", "u_hub.req_write_reg", "u_hub.req_data[*]_reg"]
reason = "address, write flag and write data are stable from before the request rises until the acknowledge is seen, and the register block uses them only in the access that its synchronized request starts (Pongola-CNG specification, Register access)"

[[crossing]]
scheme = "qualified"
from = ["u_hub.ack_status[*]_reg", "u_hub.ack_data[*]_reg"]
reason = "status and read data are loaded at the access and held until the next one, and the ring node takes them only once its synchronized acknowledge is high (Pongola-CNG specification, Register access)"
