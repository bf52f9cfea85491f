# Pongola-CNG

Pongola-CNG is the egress congestion marking and notification block of a
51.2 Tb/s switch, built for the ASAP7 kit at 1.0625 GHz. Each of its eight
800G ports has a copy of the hardened partition `cng_port`, which takes one
112-bit dequeue descriptor per cycle, keeps per-queue utilization averages
and window peaks in three 128x64 SRAMs, computes an 8-bit rate level, marks
packets against a random draw and sends paced 96-bit feedback descriptors.
The top `cng_top` holds the eight partitions, the time-of-day counter, the
register ring controller and the round-robin merge of the feedback streams.

![cng_port after routing: the three SRAMs stand at the north edge, descriptors flow west to east](doc/images/cng_port_final.png)

The routed partition of run 014, drawn by `scripts/picture.tcl`
(`make pictures` draws both levels from their final databases).

## Targets

Figures come from `signoff run` on the routed layouts at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV, the specification's
uncertainty and extracted parasitics, unless the row says otherwise. Every
figure that rests on the SRAM's typical-only Liberty (SRAM paths, power)
is an estimate. Runs are listed in `runs/`. The top is being built again
in run 014; its figures below are still those of run 012, on the layout
of run 011, until that run's sign-off.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, partition | 1.0625 GHz, setup met at SS | WNS +28.9 ps | 014, 379b96d |
| Core clock, top | 1.0625 GHz, setup met at SS | not met: -66.7 ps at SS (15 endpoints in the hub's merge), on run 011's layout | 012, 438611f |
| Hold | met at every corner | partition +0.8 ps at FF; top not met: -11.9 ps at FF (7 endpoints) on run 011's layout | 014, 379b96d; 012, 438611f |
| West-to-east latency | at most 16 cycles, fixed and equal | 12 cycles on every port | bench `workload`, 014 |
| Throughput per port | 800 Gb/s at 75-byte frames | 807.7 Gb/s | bench `workload`, 014 |
| SLVT share | at most 25% of cells | see the own checks below | 012 |
| Partition utilization | 54% | 53.7% at placement (the sizing figure), 59.6% final | 014, 379b96d |
| Outline | about 1.8 times as tall as wide | 239.9 x 432.0 um, 1.80 | 008, 26a53cf |
| Plain top channels | at most 12 um | 4.8 um between partitions, 3.9 and 4.2 um at the sides | 010, b1393c4 |
| Cells | about 24,000 a partition, 14,000 at the top (estimates) | 27,616 and 17,461 logic cells after synthesis; the specification gives the measured sizes | 001, 014 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.187% (22.4 mW, an estimate); top 1.70% on run 011's layout with the new grid and bump array (sign-off's drop check alone) | 014; 013, d6a9a99 |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | partition 46.7 ps; top 53.5 ps | 014, 379b96d; 012 |
| Port-register skew at SS | 47.1 ps | partition 24.0 ps (designed tree, 267 ps mean insertion); top 13.2 ps | 014, 379b96d; 012 |
| DRC, LVS | clean | partition clean (LVS by trace of metal to pins, as the kit has no LVS deck); top: see run 012 | 014, 379b96d; 012 |
| Kit update ECO | signed off, no banned cell | partition built (8 banned buffers swapped, 0 left), sign-off pending; top pending | 014 |

## Status

Not signed off as a whole. The partition of run 014, built by `make` from
commit 379b96d, gives SIGNOFF PASS in a full `signoff run` in both modes
(`runs/014-closure-rebuild.rst`).
The top is being rebuilt in the same run with the closure changes: the
merge's full-flag copies, planned repeaters in every channel that a
partition-to-hub net crosses, a hold repair that keeps hold cells beside
their loads, the power grid of M8 and M9 straps at 5.2 um with an M7 pair
on each partition's centre line, and six columns of bumps. Its ECO stage
now keeps every unchanged cell and wire and routes again only the nets
whose cells changed (on the partition: 438 nets, 9 of 32,175 kept wires
touched by the router).

Open items stand in `signoff/pending` with their best figures:

- the top's setup, hold, slew, routing, LVS, DRC and drop, all of run
  012's layout, until run 014's top is signed off;
- flat timing across the hierarchy (run 012's figures);
- the kit update's ECO at both levels, which is built at the partition
  and not yet signed off.

The project's own checks run in `make signoff`, after the sign-off runs,
and again on the ECO levels with the banned-cell count:

| Check | Script | Result | Run |
| --- | --- | --- | --- |
| scan shift through every chain | `scripts/scan_flush.py` | passes: partition 4 chains (1910, 1910, 1908, 116 flops), top 4 chains through the hub and partitions 7 to 0 (17903, 17903, 17887, 1274 flops) | 012 |
| four-state reset run (Icarus) | `scripts/four_state.py` | passes: no unknown control output after the minimum resets | 012 |
| flat timing across the hierarchy | `scripts/flat_timing.tcl` | fails: setup -198.7 ps at SS from the hub's `tod_ns[27]_reg` to partition 7, hold -11.7 ps at FF (func) | 012 |
| SLVT share per level and overall | `scripts/vt_share.tcl` | passes: partition 1.3%, top 0.6%, whole block 1.3% | 012 |
| partition utilization | `scripts/utilization.tcl` | passes: 53.7% at placement against 54% +-3 points; 59.6% final, with its growth by cause | 014 |
| fixed latency on every run | `scripts/latency.tcl` | passes: 12 cycles on every port in 18 workload runs of both levels | 012 |
| banned cells of the kit update | `scripts/banned_cells.tcl` | runs on the ECO levels | |

The four-state run starts every register and SRAM row at X, except the
SRAM clear's row counter, which has no reset by design and is given a
random start, since its sweep works from any start state. The constraints
set no clock-path slew limit, so no own clock-slew measurement applies;
sign-off holds clock pins to 60 ps at TT.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with their covering runs are in
`doc/design_review.rst`, and the integration notes are in
`doc/integration.rst`.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | synthesizable SystemVerilog, one module per file |
| `model/` | simulation model of the SRAM macro |
| `tb/` | self-checking testbench and bit-exact reference model |
| `formal/` | proof of the statistics counter |
| `constraints/` | SDC by block and mode |
| `flow/` | Tcl flow library (Yosys, OpenROAD) and per-block setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface manual, design review, integration notes |
| `runs/` | table of runs and the records of runs that decided something |
| `tests/cases/` | test inputs written by the project, with their generators |

## Tools

The project needs the machine's EDA tools where they are installed: Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
SymbiYosys with Z3, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff` counts as signed off. `scripts/install-deps.sh` installs the
Debian packages that the scripts call and fails if a tool is missing.

## Test command

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the statistics counter proof and its planted bad case, the
four-state reset run and its bad cases, the partition flow through global
placement with its checks and their bad cases, `signoff run --early` at
both levels, the partition's placement, the floorplan check and its bad
case, a scan shift through the placed partition's chains with its bad
case, and the kit update's script with its bad cases. The steps run side
by side; the suite took 13 minutes on this machine. It ends with a line
`N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at both levels and the project's own checks, then the kit
update's ECO at both levels with its own sign-off runs and checks. It runs
outside CI. `make handoff` writes each level's database, GDS, LEF,
Liberty, netlist, SPEF and SDC, before and after the kit update, into
`build/handoff/`. `build/` may be a link to a cache folder.
