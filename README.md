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

The routed partition (run 009). `make pictures` draws both levels from
their final databases, so it needs the routed top.

## Targets

Figures come from `signoff run` on the routed layouts at SS (0.63 V,
100 C) for setup and FF for hold, with 5% OCV, the specification's
uncertainty and extracted parasitics, unless the row says otherwise. Every
figure that rests on the SRAM's typical-only Liberty (SRAM paths, power)
is an estimate. Runs are listed in `runs/`.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, partition | 1.0625 GHz, setup met at SS | WNS +16.3 ps | 009, dc024e0 |
| Core clock, top | 1.0625 GHz, setup met at SS | not signed off: -8.8 ps after global routing (estimated wires), -66.7 ps in OpenROAD on the detailed router's database with OpenRCX parasitics, ahead of the ECO stage | 010, b1393c4; 011, 61bd897 |
| Hold | met at every corner | partition +5.2 ps at FF; top not signed off: -15.7 ps at FF in OpenROAD on the detailed router's database, ahead of the ECO stage | 009, dc024e0; 011, 61bd897 |
| West-to-east latency | at most 16 cycles, fixed and equal | 12 cycles on every port | bench `workload`, ec9759f |
| Throughput per port | 800 Gb/s at 75-byte frames | 807.7 Gb/s | bench `workload`, ec9759f |
| SLVT share | at most 25% of cells | partition 1.3% (446 of 33,949 cells on the final database, fill and taps aside); top not routed | 009, dc024e0 |
| Partition utilization | 54% | 53.7% at placement, 61.2% final, after the clock tree, hold cells, repeaters and port buffers | 009, dc024e0 |
| Outline | about 1.8 times as tall as wide | 239.9 x 432.0 um, 1.80 | 008, 26a53cf |
| Plain top channels | at most 12 um | 4.8 um between partitions, 3.9 and 4.2 um at the sides | 010, b1393c4 |
| Cells, partition | about 24,000 | 27,616 logic cells at 8 profiles | 001, 006 |
| Cells, top | about 14,000 | 17,513 logic cells | 003, 008 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.223%; top not routed | 009, dc024e0 |
| Clock-pin slew at TT | 60 ps (sign-off, ASAP7) | partition 54.7 ps | 009, dc024e0 |
| Port-register skew at SS | 47.1 ps | partition 54.9 ps (19 of 414 port registers over) | 009, dc024e0 |
| DRC, LVS | clean | partition clean (LVS by trace of metal to pins) | 009, dc024e0 |
| Kit update ECO | signed off, no banned cell | not started | |

## Status

Not signed off. The partition is routed to GDS, and its full `signoff
run` in both modes (`func`, `shift`) at commit dc024e0 failed only on three
pending rows that had nothing left under them; with those removed, the
checks they named pass and the run is OPEN on the port-register skew alone
(run 009). The top is placed with the routed partition's views, its
designed clock tree is built, its global route ends with bounded overflow,
and its detailed routing now ends after iteration 44 with 12 violations,
all at the partitions' east edges (run 011). An ECO stage (extraction,
setup and hold repair, routing again, each in a session of its own) then
ran on the top; its second routing did not converge and was stopped, so
the top has no GDS and no full sign-off run yet. The RTL is frozen (see
the specification, section "RTL freeze"); one change since, the order of
the partitions in the top's scan chains, was made for a flat timing report
(commit 6ccb7c7).

Closed at the partition: DRC, LVS (metal and vias traced to the cells'
pins, since the kit has no LVS deck), routing, placement, grid, macros,
static drop, setup and hold, clock-pin slew, slew and capacitance,
equivalence, the RTL comparison, crossings, structure, power, the bench,
gate-level simulation, coverage (100% of lines and branches) and mutants.
The top passes its bench, coverage (100%) and mutants (28 of 30, 20 of 20)
in the landing suite. Open:

- the partition's port-register skew (54.9 ps against 47.1 ps) and its
  final utilization (61.2% against the own check's 54% +- 3);
- the top's routing: 12 detailed-route violations at the partitions' east
  edges, and the ECO stage's second routing, which started from 28,709
  violations and was stopped at 213 after iteration 11, most of them M6 and M7
  shorts against partitions 3 and 4 beside the hub (run 011); then
  its setup (-66.7 ps in OpenROAD on the extracted wires ahead of the
  ECO) and hold (-15.7 ps at FF), IR drop with the bump array, DRC, LVS,
  GDS, its full sign-off run and the own checks that read them;
- the locked cell counts are twice the requirements' plan at both levels;
- the kit update and its ECO.

The project's own checks run in `make signoff`, after the sign-off runs:

| Check | Script | Result | Run |
| --- | --- | --- | --- |
| scan shift through every chain | `scripts/scan_flush.py` | partition: 4 chains (1910, 1910, 1908, 116 flops) flush on the final netlist of run 009; top: 4 chains (17903, 17903, 17887, 1274 flops) flushed on run 008's placed netlist, before the chains were reordered through partitions 7 to 0, and have not been run since | 009; 008 |
| four-state reset run (Icarus) | `scripts/four_state.py` | no unknown control output after the minimum resets | CI, 26a53cf |
| flat timing across the hierarchy | `scripts/flat_timing.tcl` | not run: needs the top's sign-off netlist and parasitics. On the placed databases (ideal clocks, estimated wires) it misses setup by 140.9 ps from `tod_ns[21]` to partition 7, and hold at FF by 8.1 ps (the scan-output miss of run 008 is gone) | 010 |
| SLVT share per level and overall | `scripts/vt_share.tcl` | not run on final layouts (the top is not routed); 0.1% overall on the placed databases | 008 |
| partition utilization | `scripts/utilization.tcl` | 61.2%, a miss against 54% +-3 points (53.7% at placement) | 009 |
| fixed latency on every run | `scripts/latency.tcl` | partition's bench and gate runs print 12 cycles; fails as a whole until the top has a full run | 007 |

The four-state run starts every register and SRAM row at X, except the
SRAM clear's row counter, which has no reset by design and is given a
random start, since its sweep works from any start state. The constraints
set no clock-path slew limit, so no own clock-slew measurement applies;
sign-off holds clock pins to 60 ps at TT.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering runs are in
`doc/design_review.rst`.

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
case, and a scan shift through the placed partition's chains with its bad
case. It ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at both levels and then the project's own checks
(`make signoff-checks`). It takes about two hours on 8 threads and runs
outside CI. `build/` may be a link to a cache folder.
