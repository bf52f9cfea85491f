# Pongola-CNG

Pongola-CNG is the egress congestion marking and notification block of a
51.2 Tb/s switch, built for the ASAP7 kit at 1.0625 GHz. Each of its eight
800G ports has a copy of the hardened partition `cng_port`, which takes one
112-bit dequeue descriptor per cycle, keeps per-queue utilization averages
and window peaks in three 128x64 SRAMs, computes an 8-bit rate level, marks
packets against a random draw and sends paced 96-bit feedback descriptors.
The top `cng_top` holds the eight partitions, the time-of-day counter, the
register ring controller and the round-robin merge of the feedback streams.

![cng_top after placement: eight partitions stacked, hub band between partitions 3 and 4](doc/images/cng_top_placed.png)

The picture is made by `make pictures` from the placed databases.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, after detailed placement with ideal clocks and estimated wire
parasitics, unless the row says otherwise. Runs are listed in `runs/`.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, partition | 1.0625 GHz, setup met at SS | WNS +20.2 ps, TNS 0 (placed) | 002, 69233fc |
| Core clock, top | 1.0625 GHz, setup met at SS | WNS +137.3 ps, TNS 0 (placed; partitions by their placed timing views, an estimate) | 003, 0ab150f |
| Hold at FF | met | not measured: no clock tree yet | |
| West-to-east latency | at most 16 cycles, fixed and equal | 12 cycles on every port | bench `workload`, 1e2b242 |
| Throughput per port | 800 Gb/s at 75-byte frames | 807.7 Gb/s | bench `workload`, 1e2b242 |
| SLVT share | at most 25% of cells | partition 0.1%, top 0.0% | 002, 003 |
| Partition utilization | 54% | 54% | 002, 69233fc |
| Outline | about 1.8 times as tall as wide | 239.9 x 432.0 um, 1.80 | 003, 0ab150f |
| Plain top channels | at most 12 um | 4.8 um | 003, 0ab150f |
| Cells, partition | about 24,000 | 27,616 at 8 profiles | 001, 002 |
| Cells, top | about 14,000 | 17,513 | 003, 0ab150f |
| Static IR drop | 0.5% partition, 2.0% top | not measured: no routed grid yet | |
| Kit update ECO | signed off, no banned cell | not started | |

## Status

Not signed off. The RTL, the reference model and the self-checking
testbench are complete, and both levels are placed at 1.0625 GHz. Open:

- clock trees, routing, extraction, GDS and the full `signoff run` at both
  levels, hence hold, IR drop, DRC, LVS and power;
- the top-level mutant draw (see `signoff/pending`) and line and branch
  coverage, which is measured from RTL freeze on;
- the locked cell counts are twice the requirements' plan at both levels,
  listed in `signoff/pending`;
- the project's own checks that come with the layout: scan shift
  simulation, the four-state reset run, flat timing across the hierarchy;
- a monitor-register case after ring resets on one partition, seen by a
  bench check that was withdrawn for run time, and not yet settled;
- the kit update and its ECO.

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

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
statistics counter proof, the partition flow through global placement,
`signoff run --early` at both levels and the floorplan check, and ends
with a line `N passed, N failed`. `make signoff` rebuilds every level from
a clean checkout and runs the full sign-off; it takes hours and runs outside
CI. `build/` may be a link to a cache folder.
