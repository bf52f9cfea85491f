# Pongola-CNG

Pongola-CNG is the egress congestion marking and notification block of a
51.2 Tb/s switch, built for the ASAP7 kit at 1.0625 GHz. Each of its eight
800G ports has a copy of the hardened partition `cng_port`, which takes one
112-bit dequeue descriptor per cycle, keeps per-queue utilization averages
and window peaks in three 128x64 SRAMs, computes an 8-bit rate level, marks
packets against a random draw and sends paced 96-bit feedback descriptors.
The top `cng_top` holds the eight partitions, the time-of-day counter, the
register ring controller and the round-robin merge of the feedback streams.

STATUS_PICTURE

## Targets

STATUS_TABLE

## Status

STATUS_TEXT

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
