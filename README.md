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

The top of release 1.1 with its 20 hub spare clusters framed (run 022,
commit ff88721), after its two ECO rounds and one closing round, drawn by
`scripts/picture.tcl` (`make pictures` draws both levels from their final
databases and frames each spare cluster).

![cng_port of release 1.1 after routing: the three SRAMs in the middle row, cell rows above and below, 24 spare clusters framed in red](doc/images/cng_port_final.png)

The partition of release 1.1 (run 020, commit d93f0f0) with its 24 spare
clusters framed.

## Releases

Release 1.0 is commit ceb54b0 (tag `v1.0`). Every level of it is signed
off, before and after the kit update: `make signoff` (run 019, at commit
fe2129e) gave SIGNOFF PASS at `cng_port`, `cng_port_eco`, `cng_top` and
`cng_top_eco` and passed every own check, and `signoff run --release` gave
SIGNOFF PASS at each level (runs 018 and 019). To rebuild it, check out
`v1.0` in a clean clone and run `make signoff`. The targets table below is
release 1.0's.

Release 1.1, in progress on this branch, adds spare clusters at both
levels, takes the outline and every pin of 1.0 by value, replaces the top's
three kit-update rounds by one loop and adds a metal-only ECO stage. Its
state is given under Status. Every level is signed off with the spares,
before and after the kit update (runs 020, 022 and 023), each level in a
command of its own; `make signoff` as one command and `--release` at the
top's levels have not been run on it, so it is not released and the
targets table stays 1.0's.

## Targets (release 1.0)

Figures come from run 019: `make signoff` at commit fe2129e, in the clone
and build folder of run 018, which started empty at commit c1a8d57 and
were carried by make, whose stages are rebuilt only when their inputs'
content changes. The partition, the top and the partition's kit ECO are
byte for byte the databases of runs 014 and 017, so their figures equal
those runs'; the top after the kit update has its third ECO round first
in run 019. Runs and their commits: 001 at 2225dc9, 014 at 379b96d and
ade65c4, 015 at ca8cc55, 017 at dfe3292, 018 at c1a8d57 to 82f20b5, 019
at fe2129e. All are at SS (0.63 V, 100 C) for setup and FF for hold, with
5% OCV, the specification's uncertainty and extracted parasitics. Every
figure that rests on the SRAM's typical-only Liberty (SRAM paths, power,
drop) is an estimate. Runs are listed in `runs/`.

| Target | Required | Before the kit update | After the kit update | Run |
| --- | --- | --- | --- | --- |
| Core clock, partition | 1.0625 GHz, setup met at SS | +28.9 ps | +11.7 ps | 019 |
| Core clock, top | 1.0625 GHz, setup met at SS | +40.8 ps | +36.6 ps | 019 |
| Hold | met at every corner | partition +0.8 ps, top +9.9 ps | partition +5.3 ps, top +10.7 ps | 019 |
| West-to-east latency | at most 16 cycles, fixed and equal | 12 cycles on every port (bench, both levels) | 12 cycles on every port (bench and gate-level runs, both levels) | 019 |
| Throughput per port | 800 Gb/s at 75-byte frames | 807.5 Gb/s | 807.5 Gb/s | 019 |
| Partition utilization | 54% | 53.7% at placement (sizing figure), 59.6% final | 59.6% final | 014 |
| Outline | about 1.8 times as tall as wide, frozen | 239.9 x 432.0 um (1.80), partition 231.8 x 44.3 um | unchanged (frozen check) | 014, 019 |
| Plain top channels | at most 12 um | 6.30 um in each pair channel, 3.00 um between pairs, 3.50 um beside the hub, 4.78 um at the die edges, 3.9 and 4.2 um at the sides | unchanged | 015 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.187%, top 1.61% on VDD | partition 0.195%, top 1.62% on VDD | 019 |
| Clock-pin slew at TT | 60 ps | partition 46.7 ps, top 49.9 ps | partition 49.6 ps, top 52.6 ps | 019 |
| Port-register skew at SS | 47.1 ps | partition 24.0 ps, top 9.3 ps | partition 25.7 ps, top 9.6 ps | 019 |
| Slew at SS | 0.32 ns (Liberty) | partition met, top 0.304 ns worst | partition met, top 0.3072 ns worst | 019 |
| DRC, LVS | clean | partition clean; top LVS clean, 0 router violations, DRC passes on the deck's 212 sampled windows of 1,056 | the same at both levels | 019 |
| Banned cells of the kit update | none | 11 at the partition, 6 at the top | none at either level or over the whole block | 019 |
| Cells | about 24,000 a partition, 14,000 at the top (estimates) | 27,616 and 17,461 logic cells after synthesis; the specification gives the measured sizes | | 001, 014 |

## Status

### Release 1.1 (runs 020, 022 and 023, in progress)

Closed:

- `cng_top_eco`, the top after the kit update, with spares: SIGNOFF PASS,
  30 checks, written to the record (`--record`, run 023, built at commit
  9c3c20f, signed at decdea5): setup +62.1 ps at SS, hold +10.6 ps at FF,
  worst slew 0.3031 ns at SS (`repeater_1459/A`), clock-pin slew 53.9 ps
  at TT, IR drop 1.619% on VDD (estimate), 0 router violations, LVS
  clean, DRC passing on the deck's 212 sampled windows, 38 cells added
  and 17 resized, none moved or removed (frozen check). Its kit loop ended
  clean after two rounds: a net whose far loads miss the slew target
  behind a placement buffer that no size mends takes a buffer for each
  group of at most 48 loads (`split_wide_nets`), which split `place1253`'s
  170 loads into four groups.
- The own checks after the kit update (run 023, `make signoff-checks
  ECO=1`): flat timing (func: setup +15.7 ps at SS, hold +3.6 ps at FF),
  SLVT share 1.0%, utilization, latency of 12 cycles, scan flush,
  four-state run and no banned cell.
- `cng_top` with spares: SIGNOFF PASS, 30 checks, written to the record
  (`--record`, run 022, built and signed at commit ff88721 from an empty
  build folder): setup +26.3 ps at SS, hold +10.6 ps at FF, worst slew
  0.3062 ns at SS (`repeater_601/A`), clock-pin slew 51.6 ps at TT, IR
  drop 1.615% on VDD, 0 router violations, LVS clean, DRC passing on the
  deck's 212 sampled windows of 1,056, outline, pins and pin order
  unchanged (frozen check). Its closing loop ended clean after one round:
  the nets at the router's violations take guides of their own that keep
  M1 to M6 off the partitions (`flow/release_drc.tcl`), and both shorted
  repeater nets of run 020 routed on them with 0 violations.
- The own checks that read the top, before the kit update (run 022,
  `make signoff-checks`; see the run's record).

- `cng_port` with spares: SIGNOFF PASS, 29 checks, written to the record
  (`--record`, run 020, built at commit d93f0f0): setup +16.1 ps at SS,
  hold +1.5 ps at FF, clock-pin slew 48.8 ps at TT, port-register skew
  29.3 ps, 0 router violations, outline, pins and pin order unchanged
  against the pins-and-outline file (frozen check).
- `cng_port_eco`, the partition after the kit update: SIGNOFF PASS, 29
  checks, written to the record (run 020, commit bc28e4e; signed again
  with 30 checks and the record compared in runs 022 and 023): setup +15.7 ps,
  hold +6.9 ps, clock-pin slew 51.4 ps at TT with the spare flops on the
  tree, 142 cells added, 12 resized, none moved, so the spares stand as
  built.
- Outline and pins by value at the top: its first sign-off with spares
  (run 020) passed the frozen check against the pins-and-outline file
  (outline, pins, pin order), and equivalence.
- `signoff run --release` at both partition levels: SIGNOFF PASS, 30
  checks each, the record compared (run 020).
- Routing headroom at both partition levels: 24 clusters, 1,008 of 1,008
  spare pins with an access point, 0 router violations (`make headroom`).
- The own checks that read the partition alone, before and after the kit
  update: utilization 54.2% at placement with the spares (45.1 um2), 60.5%
  and 60.7% final; scan flush through 4 chains of 5,892 scan flops, the
  48 spare flops among them (run 020).
- The partition's metal-only ECO trial on `cng_port_eco` (pacing waived
  after a held notification, one more state bit in a spare flop): 7
  spares, 15 nets routed again (+183 um of wire), 0 cells placed, moved,
  resized or removed; SIGNOFF PASS in its own folder, 30 checks, with the
  patched bench and gate-level runs, equivalence against the patched
  netlist, and the planted wrong spare connection failing equivalence
  (`signoff/cng_port_meco.toml`, run 020). Not released.
- The cause of the router's DRT-1231 stops (run 020, section DRT-1231).

Open:

- Slew inside the partitions, which no check reads: the top is timed by
  the partition's Liberty view, whose input pins carry no slew limit, and
  the flat timing check reports slack alone. A probe that read the flat
  block at SS with both levels' sign-off netlists and SPEF (run 023, not
  in the flow) found `u_port5/hold3287/A` at 0.3232 ns against 0.32 ns
  after the kit update, behind `u_port5/fb_credit`, which the top drives
  at 0.3232 ns; before the update (`cng_port` under `cng_top`) it found
  `u_port0/port_buffer_2202418/A` at 0.3466 ns and the same pin of
  `u_port1` at 0.3462 ns, behind `tod_ns[11]`. Neither sign-off sees
  these pins. A slew limit on the partition's input pins at the top, and
  a flat slew check, are not written.
- Not run: the top's metal-only ECO trial (`make meco-trial` runs both
  levels), `--release` at the top's levels, `make signoff` as one command
  from a clean checkout at one commit (its steps ran one by one in runs
  022 and 023), and `make handoff` with the spare lists
  (`scripts/spare_list.tcl` gives the partition's 312 spare cells, the
  same before and after the kit update).
- The DRT-1231 fix (wires cut on a worker line over their own pin taken
  off in the ECO close) is not in the flow: it was run on its own in run
  020 and not committed, and it changes an input of every ECO stage.
  `flow/reroute.sh` stands in; it routed run 022's one stop on its second
  start.

### Release 1.0

Signed off: every level, before and after the kit update (run 019,
`make signoff`, and `--release` at each level). Nothing stood in
`signoff/pending` at its release.

- `cng_port`: SIGNOFF PASS, 29 checks, in both modes; with `--release`
  too (run 018, on the same database). Built in run 014 and rebuilt byte
  for byte from a clean checkout in run 018.
- `cng_port_eco`, the partition after the kit update: SIGNOFF PASS, 30
  checks, and with `--release` (run 018, the same database), with no
  banned instance, no start cell moved and the latency of 12 cycles
  confirmed by the bench and gate-level runs.
- `cng_top`: SIGNOFF PASS, 30 checks, and with `--release` (run 018, the
  same database), with setup +40.8 ps at SS, hold +9.9 ps at FF, a worst
  slew of 0.304 ns, IR drop 1.61%, LVS clean, 0 router violations and DRC
  passing on the deck's 212 sampled windows of 1,056. Built in run 017,
  after the partition's timing views had been found to hold no wire, and
  rebuilt byte for byte in run 018. Its ECO stage has two rounds: the
  first gives the nets at the router's last violations straight guides
  along M7, fences its new cells, gives each tie load its own tie cell and
  splits clock leaves wider than 45 um; the second extracts the result
  again, sizes up each buffer (BUFx2 to BUFx12f) whose load sees more
  than 0.304 ns, and repairs slew, setup and hold on extracted wires.
- `cng_top_eco`, the top after the kit update: SIGNOFF PASS, 31 checks,
  and with `--release` (run 019), with setup +36.6 ps at SS, hold +10.7
  ps at FF, a worst slew of 0.3072 ns, the drop 1.62% on VDD, LVS clean, 0
  router violations, DRC passing on the deck's 212 sampled windows, and
  45 cells added and 12 resized, none moved or removed (frozen check). Its
  kit ECO has three rounds. In run 018, with two, sign-off failed on
  `repeater_1491/A` at 0.3224 ns: the second round's routing had laid a
  resized neighbour's net beside the 95.6 um segment into it. The third
  round splits that segment on the routed wires, and `flow/slew_check.tcl`
  reads slew on the routed result (it fails on run 018's database).

Weak points that fail no check:

- The kit update's files (`scripts/kit.mk`) and the kit ECO stages that
  read them are remade by date, not by content, so a new checkout of a
  warm build folder rebuilds the partition's kit ECO and everything after
  it (run 023, which gave the same 142 added cells).
- The DRC deck runs on sampled windows (212 of 1,056 at the top, 36 of
  120 at the partition); the windows it leaves out were not checked.
- Flat timing holds the partition by +0.8 ps before the kit update; the
  boundary hold margins that would widen it were not tried again.
- Detailed routing of the top starts from a global route with overflow 185
  (run 017).
- The ECO rounds' slew steps look a load's instance up by OpenSTA's name,
  which misses an instance whose database name holds escaped brackets
  (the hub's registers; found on one pin, the others not counted): `push_data[10]_reg/D` stays at 0.3072 ns, under
  the limit; `flow/slew_check.tcl` reads every pin after the last round.
- The router's DRT-1231 stops in ECO routing come from a kept wire cut on
  a worker boundary over one of its own pins (run 020; once more in the
  top's first ECO round of run 022); `flow/reroute.sh` releases the named
  nets and routes again, and the fix that removes such wires ahead of the
  route is not yet in the flow.
- The partition's draw leaves mutants 29 and 90 alive, both in
  `rtl/cng_port_regs.sv` line 119 (`fetch & stat_hit` in the statistics
  low-word read, run 020 as in release 1.0). Each changes when a hold
  register captures bits 47:32 of a counter, which differs from the
  correct capture only once the counter has passed 2^32 counts, and no
  simulated workload reaches that. `make formal-regs` proves that each hold register loads bits
  47:32 exactly on a ring read of its low word, from any counter value,
  and fails on both mutants; CI plants both.
- The partition's kit update repairs setup without rebuffering, since
  rebuffering stopped on RSZ-0074 (run 020). The stage's own reading of
  the port budget path from `port_index[0]` to `ack_data[0]` stays at
  -2.2 ps after the update, while sign-off passes the level at +15.7 ps
  and does not list that path among its worst; the two extractions were
  not compared.
- Two mutants of the draw survive the bench (93.3% caught; run 016).
  Mutant 8 (`armed_q` inverted in partition 3's register handshake) delays
  each access by one cycle, which the interface manual's access window
  allows, and differs otherwise only on a request seen in the first cycle
  after a core reset, which legal stimulus never makes. Mutant 14 (bit 39
  of a 48-bit counter stuck at 0) cannot be reached in simulation; the
  counter's proof fails on it, and CI plants it as a bad case.
- Coverage leaves one branch unreached at both levels, the busy arm of
  the ring node's in-place answer (`rtl/cng_ring_node.sv` line 107),
  because the ring controller passes a request to a station only while no
  request that it passed to a station earlier is unanswered, so no node is
  addressed while it holds a request. No exclusion hides it, so the
  uncovered list names it (99.4% of branches at the partition, 99.6% at
  the top, run 021).
- The two clock.tcl files share helper procedures; changing them would
  rebuild both levels.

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
(two rounds) and `flow/cng_top/kit_eco3.tcl` (a third, on the routed
wires, followed by `flow/slew_check.tcl`) at the top.

The project's own checks run in `make signoff` after the sign-off runs,
and again on the ECO levels with the banned-cell count (`ECO=1`). Figures
are from run 019's `make signoff`, which gave the same figures as runs 017
and 018 before the kit update:

| Check | Script | Result |
| --- | --- | --- |
| scan shift through every chain | `scripts/scan_flush.py` | passes before and after the update: partition 4 chains (1910, 1910, 1908, 116 flops), top 4 chains through the hub and partitions 7 to 0 |
| four-state reset run (Icarus) | `scripts/four_state.py` | passes |
| flat timing across the hierarchy | `scripts/flat_timing.tcl` | passes before the update: func setup +13.6 ps at SS (merge read slot to `fb_desc[10]`), hold +0.8 ps at FF (inside partition 6); after it: func setup +10.2 ps at SS, hold +5.3 ps at FF; shift passes at both |
| SLVT share per level and overall | `scripts/vt_share.tcl` | passes: partition 1.0%, top 0.7%, whole block 1.0% before the update; 1.0%, 0.6%, 0.9% after it |
| partition utilization | `scripts/utilization.tcl` | passes: 53.7% at placement against 54% +-3 points; 59.6% final, with its growth by cause |
| fixed latency on every run | `scripts/latency.tcl` | passes: 12 cycles on every port in 18 workload runs of both levels, RTL and netlists, before and after the update |
| banned cells of the kit update | `scripts/banned_cells.tcl` | passes after the update: none of 43 banned cells in 71,034 instances of the partition, 100,363 of the top, or the whole block (6 banned buffers at the top before it) |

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
case, the kit update's script with its bad cases, the statistics
high-word proof with its two planted mutants, the pins-and-outline
floorplan's bad cases (a missing pin, a moved SRAM), the ECO scripts'
escaped-name lookups, and the metal-only ECO stage's connection lists
(a missing spare, instance, port or driven net, a spare used twice, and
one sound list). The steps run side
by side; the suite took 10 minutes on this machine when idle and 21
minutes beside three flow runs (26 steps). It ends with a line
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
