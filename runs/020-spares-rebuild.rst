Run 020: both levels rebuilt with spare clusters
================================================

Run 020 rebuilds ``cng_port`` and ``cng_top`` with the spare clusters of
release 1.1, from release 1.0's outline and pins taken by value, and
carries the partition through the kit update and the trial metal-only
ECO. It runs in one clone and build folder, which started empty at commit
b6e1e05 and was carried by make to each later commit, so a stage was
rebuilt only when the content of its inputs changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command, threads
     - What it built
   * - b6e1e05 to d93f0f0
     - ``make cng_port-final``, ``make cng_port-abstract``, 10
     - the partition with spares to GDS and its views; the first build,
       with the ECO's hold margin at 6 ps, signed -0.12 ps of hold at FF,
       so d93f0f0 raised the margin to 10 ps and the ECO stage ran again
   * - d93f0f0
     - ``make cng_top-final``, 10 and 8
     - the top through its second ECO round to GDS; the build was
       stopped once and resumed by make at the second round
   * - bc28e4e
     - ``make cng_port-eco-final``, 4
     - the partition's kit update; two tries before it failed (below)
   * - d75fc8c
     - ``make cng_port-meco-final``, 2
     - the trial metal-only ECO of the partition
   * - 736e313
     - ``make cng_top-final``, 8
     - the top's closing loop after its second round (below)

The partition
-------------

Synthesis gave 27,616 logic cells, as in release 1.0, and the floorplan
read the die, rows, SRAMs and pins from the pins-and-outline file. The
24 spare clusters (312 cells with their tie cells, 45.1 um2) went in after
the first global placement, and the farthest core site is 14.9 um from a
cluster's centre.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - placement
     - +20.2 ps
     -
     - utilization 54.2% with the spares (53.7% in release 1.0)
   * - clock tree
     - +14.6 ps
     - +7.7 ps
     -
   * - global route
     - +3.1 ps
     - +2.6 ps
     -
   * - ECO, hold margin 10 ps
     - +21.1 ps
     - +10.0 ps
     - 287 hold buffers, 290 cells added; 22 of 31,838 kept wires moved
       by the router, 0 violations
   * - sign-off (``--record``)
     - +16.1 ps
     - +1.5 ps
     - SIGNOFF PASS, 29 checks

With the hold margin of 6 ps, sign-off failed on hold alone, -0.12 ps at
FF on ``u_pacing.s6_stamp[15]`` to ``s7_stamp[15]``, and on the recorded
wire length of release 1.0. Sign-off reads hold several picoseconds below
the stage (+1.5 ps on ``s6_desc[81]`` to ``s7_desc[81]`` against the
stage's +10.0 ps), which the margin must cover.

The kit update
--------------

The partition's kit ECO failed twice before it ran through:

* Setup repair stopped with ``RSZ-0074`` (a global route found to 1 of 2
  pins of ``_23173_``) while rebuffering the port budget path from
  ``port_index[0]`` to ``ack_data[0]``, which the kit's capacitance took
  to -1.5 ps. A full global route ahead of the repair, tried in a folder
  of its own, stopped the same way. The stage now repairs setup by sizing
  and pin swaps alone, which left -1.3 ps in its own reading.
* Hold repair to the build's 10 ps at the kit's capacitance had 226
  endpoints to mend, the worst at -1.5 ps, and put 217 buffers into the
  routed partition; the incremental global route then stopped on
  overflow (``GRT-0116``). At 8 ps it added 142 cells. The global route
  still reported overflow (``GRT-0115``), which the stage now leaves to
  the detailed router; the router ended with 0 violations and moved 19 of
  32,610 kept wires.

Sign-off of ``cng_port_eco`` with ``--record``: SIGNOFF PASS, 29 checks,
setup +15.7 ps at SS (``s1_recip[1]`` to ``s2_product[17]``; the port
budget path is not among the worst), hold +6.9 ps at FF, 142 cells added,
12 resized and none moved (frozen check), so every spare is where and as
it was built. The stage's own reading of the port budget path (-2.2 ps
after extraction) is below sign-off's; the flow's extraction and
sign-off's were not compared further.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_port``
     - ``cng_port_eco``
     - Limit
   * - setup at SS
     - +16.1 ps
     - +15.7 ps
     - 0
   * - hold at FF (TT)
     - +1.5 ps (+8.2 ps)
     - +6.9 ps (+14.5 ps)
     - 0
   * - clock-pin slew at TT
     - 48.8 ps
     - 51.4 ps
     - 60 ps
   * - port-register skew at SS
     - 29.3 ps
     - 32.2 ps
     - 47.1 ps
   * - worst slew at SS
     - 0.238 ns
     - 0.247 ns
     - 0.32 ns
   * - static drop, VDD
     - 0.179%
     - 0.185%
     - 0.5%
   * - cell area, utilization
     - 4,962.7 um2, 60.5%
     - 4,977.2 um2, 60.7%
     -
   * - wire length
     - 202,993 um
     - 203,116 um
     -
   * - power (estimate)
     - 22.46 mW
     - 22.52 mW
     -
   * - mutants caught
     - 29 of 30 (survivor 29), control 19 of 20 (survivor 90)
     - the same
     - 85%, 70%

``signoff run --release`` gave SIGNOFF PASS at both levels (30 checks,
the record compared). The headroom report passes on both databases: 24
clusters, 1,008 spare pins with an access point, 0 router violations. Of
the project's own checks, those that read the partition alone were run
(the others need the top):

.. list-table::
   :header-rows: 1

   * - Check
     - ``cng_port``
     - ``cng_port_eco``
   * - utilization
     - passes: 54.2% at placement (cells 4,349.8 um2 with 45.1 um2 of
       spares), 60.5% final
     - passes: 60.7% final
   * - scan flush
     - passes: 4 chains of 1,924, 1,924, 1,922 and 122 flops (5,892 scan
       flops, the 48 spare flops among them)
     - passes, the same chains

The two scan flushes first ran side by side and the one before the update
failed, because both wrote the same simulation folder; run alone it
passed. The spare list of the hand-off (``scripts/spare_list.tcl``) gives
312 spare cells at both levels, with the same cells and places.

The partition's metal-only ECO trial
-----------------------------------

The trial patch (``eco/cng_port_meco.patch``) waives pacing after a
notification held back for lack of credit, until the next one is sent:
two compares of the pacing logic change and one state bit is added. The
patched RTL synthesized to 30,670 cells, and the mapping found 2 changed
points and 1 new one among 6,906, and gave them 7 spares:

.. list-table::
   :header-rows: 1

   * - Point
     - Spares
   * - new state bit ``u_pacing.pacing_waived``
     - ``spare_07_flop0`` (11.4 um from its readers), ``spare_07_inv1``,
       ``spare_07_oai22``, ``spare_07_and2``
   * - ``u_pacing.s8_match_first`` D
     - ``spare_08_inv0``, ``spare_08_and2``
   * - ``u_pacing.s8_other_armed`` D
     - ``spare_19_and2``

The farthest spare stands 21.3 um from its point. The mapped layout
matched the patched netlist at all 6,907 points on 8,192 fresh values.
The stage moved 20 pins, touched 15 nets, took 9 wires off and routed
with 0 violations, the router moving none of 33,298 kept wires. Its check
read setup -2.2 ps and hold +5.2 ps, as on the start, and no load of a
touched net below zero. The first try failed that check, which then
held the layout to zero and not to the start.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``cng_port_eco``
     - trial
   * - setup at SS
     - +15.7 ps
     - +15.7 ps
   * - hold at FF
     - +6.86 ps
     - +6.85 ps
   * - wire length
     - 203,116 um
     - 203,300 um (+183 um, +181 vias)
   * - cells added, removed, resized, moved
     -
     - 0 (frozen check: base layers, outline, pins, pin order, ports,
       placement and clock tree kept)

Sign-off of the trial in its own folder (``signoff/cng_port_meco.toml``):
every check passed, equivalence against the patched netlist, the
patched bench and gate-level runs, timing, slew, routing, DRC, LVS and
IR among them, and the planted wrong spare connection (a spare input put
back on its tie net) failed equivalence as it must. The verdict was
SIGNOFF FAIL on the record alone, since the trial had no row in
``runs/signoff.csv``. Run again with ``--record`` (commit 4777b32, same
database): SIGNOFF PASS, 30 checks, the planted fault failing as it must.
The trial is not released.

The top
-------

The top took the partition's views and placed its 20 hub clusters. Global
routing ended with an overflow of 195 (M6 140), against 185 in release
1.0, and the detailed router with 23 violations, which the ECO rounds took
to 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement
     - +170.7 ps
     -
   * - clock tree
     - +50.2 ps
     - +9.9 ps
   * - global route
     - +37.9 ps
     - +10.0 ps
   * - first ECO round
     - +40.5 ps
     - +10.0 ps
   * - second ECO round (its own changes on estimated wires)
     - +21.5 ps
     - +10.0 ps

Sign-off of this top (``--record``, stopped after 35 minutes
once the cause was read) failed on two checks. Setup at SS was -30.0 ps on
``scan_in_2`` to ``u_hub.u_merge.gen_port[6].u_fifo.entry[84]/SI``,
through a hold buffer (HB4xp67, 127 ps) that the second round had put on
the input and four wire buffers across the die. LVS found one short,
``VDD``, ``VSS``, ``repeater_1577_net`` and ``repeater_522_net``: the
router's 8 last violations were shorts of these two nets on M4 to M6 with
the obstruction and supply pins of partitions 1 and 3. ``repeater_522``
drives ``wire4781``, a BUFx16f that repair placed in the 4.2 um strip
between partition 1's east edge and the die edge, below the channel that
the net comes from. Every other check that ran passed: placement, grid,
structure, design, parasitics, electrical (slew), corners, RTL
equivalence, power, IR drop, bench, coverage, clocks, exceptions,
constraints and SDC, and lock, size, frozen (outline, pins and pin order
against the pins-and-outline file), crossings, macros and netlist
equivalence. Gate-level simulation, DRC and mutants had not run when it
was stopped.

Neither miss was seen by the flow, since no stage read the second round's
routed result. The closing loop (``flow/close_loop.sh``) now extracts it
and checks setup, hold, slew, capacitance and the router's violations,
and each round repairs what is open and gives the nets at the router's
violations new guides from the global router. The kit update's loop runs
on the same script.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Check of the routed wires
   * - start (second round's routing)
     -
     - setup -34.5 ps, hold +10.0 ps, 8 router violations
   * - 1 (58 minutes)
     - setup repair: 2 cells resized; both shorted nets released; 78 of
       28,234 kept wires moved by the router
     - setup +21.8 ps, hold +10.0 ps, 6 router violations
   * - 2 (50 minutes)
     - both nets released again, no repair
     - 7 router violations

The setup miss was closed in the first round, and the shorts were not:
each time the router laid both nets over the partitions on M6 again. The
loop was stopped after its second round. The release takes a net's wire
off, but the incremental global route gives no new guides to a net that
only lost its wire, so both rounds routed the same guides into the same
shorts. ``repeater_1577_net`` (to partition 3's face pin ``scan_in[2]``)
kept the guides of the global route stage, which jog west on M6 over
partition 3 at an overflowed cell; the first round's straight guides
skip nets that reach a partition pin. ``repeater_522_net`` kept the
straight guides of the first round, whose row runs along its load's row,
and its load ``wire4781`` stands in the strip east of partition 1, so
that row lies 41 um over the partition, where M2 to M6 are blocked.
Free tracks remain on the legal paths (8 M3, 21 M5 and 14 M7 tracks in
the strip beside the load, 19 of 31 M7 tracks over partition 3 at the
driver's x).

On a copy of the second round's database, both nets were given guides of
their own: ``repeater_522_net`` along its driver's channel row and down
the strip on M3, M5 and M7, and ``repeater_1577_net`` up M7 at its
driver's x across partition 3, then along the channel above it to the
pin, with a guide on the pin's layer. One detailed route (63 minutes at
4 threads) ended with 0 violations in its fourth iteration, and the
extracted check was clean: setup +21.8 ps, hold +10.0 ps, slew slack
+13.2 ps. The routes are 54.5 um (none over the partition) and 80.1 um
(155.0 um before). The change that makes such guides in the closing
round (straight guides from the driver's row where the load's row
crosses a partition, and partition pins reached from the channel) is
in the flow since commit ff88721 (``flow/release_drc.tcl``), and run 022
closed the top with it in one round.

DRT-1231
--------

The router stopped once on ``DRT-1231`` in the top's first ECO round:

::

   # 2026-12-28T12:01:50Z stage eco, eco_edit.odb, attempt 1
   [ERROR DRT-1231] Pin u_hub.u_merge.gen_port\[1\].u_fifo.entry\[601\]_reg/SE does not have access point
   release: net4224 at u_hub.u_merge.gen_port\[1\].u_fifo.entry\[601\]_reg/SE (137.232, 227.542) um

The cause was found. No cell within 3 um of the flop changed in the ECO,
and no other net's wire comes within 54 nm of the pin. ``net4224`` kept
the wire of the first detailed route, which the router had cut on a
worker boundary at x = 136.800 um (gcell line 240): an M2 end without
extension lies on the pin's own M2 bar there, while every access point of
``SE`` lies at x >= 136.809 um. The ECO route's third iteration (size 7,
offset -5) puts a worker boundary on the same line. The worker to its
left takes ``SE`` as a pin of ``net4224`` from the wire end, keeps only
the access points inside its box, finds none, and stops. On a cropped copy
of ``eco_edit.odb`` (2,546 cells around the flop) with the wire put back,
one routing iteration with a boundary on that line gave the same message,
one without did not, and the released wire gave none. ``drouted.odb`` has
three such nets, all on lines of that iteration (``net4224``, ``net4205``
at ``gen_port[4]`` ``entry[639]/SE``, ``push_data[6]`` at two ``D``
pins). A fix was written and run on its own, not in the flow: the ECO
close takes the wire off every net with such an end (3 nets found on
``drouted.odb`` in 11 s). It goes into ``flow/eco.tcl``, an input of every
ECO stage, so it waits for the next rebuild; ``flow/reroute.sh`` stays as
the fallback. The earlier stops of runs 015 to 017 were not examined and
are only likely to share the cause.

Not run or open
---------------

* The top's sign-off, its kit update, its trial and the hand-off.
* ``make signoff`` at one commit, and the project's own checks that read
  the top (flat timing, SLVT share, latency, four-state run, banned cells).
