# Pongola-CNG

Pongola-CNG is the egress congestion marking and notification block of a
51.2 Tb/s switch, built for the ASAP7 kit at 1.0625 GHz. Each of its eight
800G ports has a copy of the hardened partition `cng_port`, which takes one
112-bit dequeue descriptor per cycle, keeps per-queue utilization averages
and window peaks in three 128x64 SRAMs, computes an 8-bit rate level, marks
packets against a random draw and sends paced 96-bit feedback descriptors.
The top `cng_top` holds the eight partitions, the time-of-day counter, the
register ring controller and the round-robin merge of the feedback streams.

![cng_top after routing: eight partitions stacked north to south with the hub between partitions 3 and 4; top wires cross the partitions on M7](doc/images/cng_top_final.png)

The top of run 017 after its two ECO rounds, drawn by `scripts/picture.tcl`
(`make pictures` draws both levels from their final databases).

## Targets

Release 1.0 is not cut: the top after the kit update misses one slew pin.

Figures come from run 018, `make signoff` from a clean checkout (started
at commit c1a8d57 with an empty build folder and carried to commit
82f20b5 by make, whose stages are rebuilt only when their inputs'
content changes). Its partition is byte for byte run 014's and its top
byte for byte run 017's signed top, so those runs' figures stand and are
named with them. The top after the kit update was built for the first
time on run 017's top in run 018. All are at SS (0.63 V, 100 C) for setup
and FF for hold, with 5% OCV, the specification's uncertainty and
extracted parasitics. Every figure that rests on the SRAM's typical-only
Liberty (SRAM paths, power, drop) is an estimate. Runs are listed in
`runs/`.

| Target | Required | Before the kit update | After the kit update | Run |
| --- | --- | --- | --- | --- |
| Core clock, partition | 1.0625 GHz, setup met at SS | +28.9 ps | +11.7 ps | 014, 018 |
| Core clock, top | 1.0625 GHz, setup met at SS | +40.8 ps | +36.6 ps | 017, 018 |
| Hold | met at every corner | partition +0.8 ps (014), top +9.9 ps (017) | partition +5.3 ps (014), top +10.7 ps (018) | 014, 017, 018 |
| West-to-east latency | at most 16 cycles, fixed and equal | 12 cycles on every port (bench, both levels) | 12 cycles on every port (bench and gate-level runs, both levels) | 014, 017, 018 |
| Throughput per port | 800 Gb/s at 75-byte frames | 807.7 Gb/s | 807.7 Gb/s | 014 |
| Partition utilization | 54% | 53.7% at placement (sizing figure), 59.6% final | 59.6% final | 014 |
| Outline | about 1.8 times as tall as wide, frozen | 239.9 x 432.0 um (1.80), partition 231.8 x 44.3 um | unchanged (frozen check) | 014 |
| Plain top channels | at most 12 um | 6.30 um in each pair channel, 3.00 um between pairs, 3.50 um beside the hub, 4.78 um at the die edges, 3.9 and 4.2 um at the sides | unchanged | 015 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.187% (014), top 1.61% on VDD (017) | partition 0.195% (014), top 1.62% on VDD (018) | 014, 017, 018 |
| Clock-pin slew at TT | 60 ps | partition 46.7 ps (014), top 49.9 ps (017) | partition 49.6 ps (014), top 52.6 ps (018) | 014, 017, 018 |
| Port-register skew at SS | 47.1 ps | partition 24.0 ps (014); top passes (017) | partition 25.7 ps (014); top passes (018) | 014, 017, 018 |
| Slew at SS | 0.32 ns (Liberty) | partition met (014), top 0.304 ns worst (017) | partition met (014); top misses on one pin, 0.3224 ns at `repeater_1491/A` (018, pending) | 014, 017, 018 |
| DRC, LVS | clean | partition clean (014); top LVS clean, 0 router violations, DRC passes on the deck's 212 sampled windows of 1,056 (017) | partition clean (014); top LVS clean, 0 router violations, DRC passes on 212 sampled windows (018) | 014, 017, 018 |
| Banned cells of the kit update | none | 11 at the partition, 6 at the top | none at either level or over the whole block (018) | 014, 017, 018 |
| Cells | about 24,000 a partition, 14,000 at the top (estimates) | 27,616 and 17,461 logic cells after synthesis; the specification gives the measured sizes | | 001, 014 |

## Status

Signed off from a clean checkout (run 018): the partition before and
after the kit update, and the top before it. Not signed off:
the top after the kit update (`cng_top_eco`), whose sign-off fails on one
slew pin by 2.4 ps; release 1.0 waits for it.

- `cng_port`: SIGNOFF PASS (run 014), in both modes. Run 018 rebuilt it
  byte for byte from a clean checkout and signed it again in full and
  with `--release` (SIGNOFF PASS, 29 checks each).
- `cng_port_eco`, the partition after the kit update: SIGNOFF PASS
  (run 014; run 018 rebuilt it byte for byte and signed it again in full
  and with `--release`, 30 checks each), with no banned instance, no
  start cell moved and the latency of 12 cycles confirmed by the bench
  and gate-level runs.
- `cng_top`: SIGNOFF PASS (run 017), with setup +40.8 ps at SS, hold
  +9.9 ps at FF, a worst slew of 0.304 ns, IR drop 1.61%, LVS clean, 0
  router violations and DRC passing on the deck's 212 sampled windows of
  1,056. Run 018 rebuilt it byte for byte from a clean checkout and
  signed it again in full and with `--release` (SIGNOFF PASS, 30 checks
  each).
  It was rebuilt because the partition's timing views had held no wire
  (`flow/abstract.tcl` did not read its extraction back): the top had
  balanced its hub to a partition tree of 156 ps at SS, where the
  extracted tree is 253 ps, and flat timing found the hub 61 ps early.
  Its ECO stage has two rounds. The first gives the nets at the router's
  last violations straight guides along M7, fences its new cells, gives
  each tie load its own tie cell and splits clock leaves wider than 45 um.
  The second extracts the result again, sizes up each buffer (BUFx2 to
  BUFx12f) whose load sees more than 0.304 ns, and repairs slew, setup and
  hold on extracted wires.
- `cng_top_eco`, the top after the kit update: SIGNOFF FAIL (run 018),
  on one pin: `repeater_1491/A` sees 0.3224 ns of slew at SS against
  0.32 ns. Its setup is +36.6 ps at SS, hold +10.7 ps at FF, the drop
  1.62% on VDD, LVS clean, 0 router violations, DRC passing on the
  deck's 212 sampled windows, and the frozen check finds 44 cells added,
  12 resized and none moved or removed. The run also failed the frozen
  check on a stale pending row (removed since) and the record check on
  the count of changed cells, which run 016 had recorded as 35; run
  again with `--record` after the row was removed, it gives SIGNOFF OPEN
  with only the slew pin open, and records its figures. The
  segment into that pin read 290.8 ps before the kit ECO's second round;
  that round sized up `repeater_1626`, whose net was routed again beside
  the segment and added 3.7 fF of coupling. No round checks slew after
  its own routing. The cure, a last round that repairs on the routed
  database's extraction before a final routing, is not built yet. The
  item stands in `signoff/pending`.

Each miss stands in `signoff/pending` with its best figure and cause.

The closure changes since run 012: the partition's designed clock tree
(`flow/cng_port/clock.tcl`), a driver for every partition output, the
partition's face-edge and ring inputs no earlier than 15 ps, the merge's
full-flag copies, unequal channels with planned repeaters in the pair
channels (`flow/cng_top/repeaters.tcl`), hold cells beside their loads and
boundary-only hold margins, the top's
power grid of 1.6 um M8 and M9 straps at 5.2 um with an M7 pair on each
partition's centre line and six columns of bumps, and an ECO stage at both
levels that keeps every unchanged cell and wire (`flow/eco.tcl`). The kit
update is applied by `scripts/kit_update.py` at build time and taken as an
ECO by `flow/kit_eco.tcl` at the partition and by `flow/cng_top/kit_eco.tcl`
at the top.

The project's own checks run in `make signoff` after the sign-off runs,
and again on the ECO levels with the banned-cell count (`ECO=1`). Figures
are from run 018 (`make signoff` from a clean checkout), which gave the
same figures as run 017 before the kit update:

| Check | Script | Result |
| --- | --- | --- |
| scan shift through every chain | `scripts/scan_flush.py` | passes before and after the update: partition 4 chains (1910, 1910, 1908, 116 flops), top 4 chains through the hub and partitions 7 to 0 |
| four-state reset run (Icarus) | `scripts/four_state.py` | passes |
| flat timing across the hierarchy | `scripts/flat_timing.tcl` | passes before the update: func setup +13.6 ps at SS (merge read slot to `fb_desc[10]`), hold +0.8 ps at FF (inside partition 6); after it: func setup +10.2 ps at SS, hold +5.3 ps at FF; shift passes at both |
| SLVT share per level and overall | `scripts/vt_share.tcl` | passes: partition 1.0%, top 0.7%, whole block 1.0% before the update; 1.0%, 0.6%, 0.9% after it |
| partition utilization | `scripts/utilization.tcl` | passes: 53.7% at placement against 54% +-3 points; 59.6% final, with its growth by cause |
| fixed latency on every run | `scripts/latency.tcl` | passes: 12 cycles on every port in 18 workload runs of both levels, RTL and netlists, before and after the update |
| banned cells of the kit update | `scripts/banned_cells.tcl` | passes after the update: none of 43 banned cells in 71,034 instances of the partition, 100,362 of the top, or the whole block (6 banned buffers at the top before it) |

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
update's ECO at both levels with its own sign-off runs and checks. After
the partition, `scripts/signoff_lanes.sh` runs the rest in two lanes of
`THREADS` threads each: the top's build beside the partition's sign-off
and kit ECO, then the top's kit ECO beside the other sign-offs and the
own checks, and last the top's sign-off after the update with both lanes'
threads. Each step prints a `SIGNOFF STEP` line, and the target fails
naming every step that failed or could not run. It runs outside CI. `make handoff` writes each level's database, GDS, LEF,
Liberty, netlist, SPEF and SDC, before and after the kit update, into
`build/handoff/`. `build/` may be a link to a cache folder.
