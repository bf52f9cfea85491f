Run 018: make signoff from a clean checkout, every level with the kit update
===========================================================================

``make signoff`` was started in a clone of commit c1a8d57 with an empty
build folder (``build/`` a link to a cache folder), and the same clone
and build folder were carried to later commits as follows. A stage is
rebuilt only when the content of its inputs changes (``flow/flow.mk``), so
a stage kept from an earlier commit is the stage that the later commit
builds.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command, threads
     - What it built
   * - c1a8d57
     - ``make signoff``, ``THREADS=10``
     - the partition from RTL to GDS (68 minutes), its sign-off (SIGNOFF
       PASS, 28 checks, no lock to compare beside that clone), and the top
       from RTL through its detailed route and the first ECO round's edit;
       stopped there by the end of the machine's session
   * - 1373695
     - ``make cng_top-final``, ``THREADS=14``
     - the rest of the top: the first ECO round's routing, the second
       round, fill and GDS (58 minutes)
   * - 82f20b5
     - ``make signoff``, ``THREADS=7`` in each of two lanes
     - found the partition and the top up to date, then signed both, built
       the kit update (``scripts/kit_update.py``) and its ECO at both
       levels, signed them and ran the own checks before and after the
       update

Commits 81bf107 to 82f20b5 change the order of ``make signoff`` (two
lanes, ``scripts/signoff_lanes.sh``), the stamps' temporary files, the
top's kit ECO script and the README; none of them is an input of a stage
before the top's kit ECO. The commits between c1a8d57 and 1373695 change
the top's second ECO round (dfe3292), which the resumed run built.

Every database of the partition is byte for byte run 014's (SHA-256,
``synth.v`` through ``final.odb``); the two GDS files differ only in the
date fields of their structure records. Every database of the top is
byte for byte run 017's signed top, from ``floorplan.odb`` through
``eco1.odb``, ``routed.odb``, ``final.odb`` and ``final.def``, although
run 017 ran at 12 threads and this one at 10 and 14.

The kit update's ECO of the top
-------------------------------

The top's kit ECO ran here for the first time on run 017's top, with
commit fdfe5b5's script (``flow/cng_top/kit_eco.tcl``). Before repair, at
the update's capacitance, the top met setup by 31.8 ps at SS and hold by
9.2 ps at FF, on wires extracted from the signed database with the kit's
rules. Commit fdfe5b5 adds one step to each round: after the repair, a
placement buffer whose load sees more than 0.304 ns at SS takes the next
size of the second ECO round's ladder (BUFx2 to BUFx12f), with the
planned repeaters held, since in run 017 ``repair_design`` had left
``place1202`` (BUFx2) at 0.438 ns and only sign-off found it. A size that
no longer fits among the signed cells goes back.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (setup SS, hold FF)
     - Edits
     - After repair
     - Routing (violations by iteration)
   * - 1
     - +31.8 ps, +9.2 ps
     - 6 ``BUFx2_ASAP7_75t_SL`` to ``_L``; 25 segments of planned
       repeaters split (304.1 to 326.7 ps before); 9 slew buffers
       (32 slew violations found), 8 hold buffers; 12 sizes up of
       placement buffers, of which 2 went back as they no longer fit;
       42 cells added, 167 nets routed again
     - +31.8 ps, +10.0 ps
     - 906, 83, 29, 0; 5 of 28,113 kept wires changed by the router
   * - 2
     - +31.7 ps, +10.1 ps
     - 2 slew buffers; 3 sizes up, 1 went back; 2 cells added, 13 nets
       routed again
     - +31.7 ps, +10.1 ps
     - 313, 0; 0 of 28,271 kept wires changed

Neither routing stopped on DRT-1231, which the first ECO round of this
top and both rounds of run 016's kit ECO had hit once each. Two pins
stay over the round's 0.304 ns target, both of them partition inputs,
which the partition's Liberty views do not limit and sign-off therefore
does not judge: ``u_port4/fb_credit`` at 314.8 ps, driven by an
``INVx2_ASAP7_75t_R`` that is on no step of the ladder, and
``u_port6/tod_ns[11]`` at 315.6 ps in the second round's timing, driven by
``repeater_1592`` (BUFx8), whose larger sizes do not fit beside
``repeater_1311``.

The slew pin after the second round
-----------------------------------

Sign-off of the top after the kit update fails on one pin,
``repeater_1491/A``, at 0.3224 ns of slew at SS against 0.32 ns, in both
modes. It is the load of a 95.6 um pair-channel segment driven by the
planned repeater ``repeater_1492`` (BUFx4f, FIRM). Timed with the same
sign-off Liberty and the kit's extraction of each database:

.. list-table::
   :header-rows: 1

   * - Database
     - Wire capacitance of ``repeater_1492_net``
     - Slew at ``repeater_1491/A``, SS
   * - signed top (run 017), round 1's start
     - 32.5 fF
     - 292.4 ps
   * - after round 1 (``eco1.odb``), round 2's start
     - 31.7 fF
     - 290.8 ps
   * - after round 2's routing (``routed.odb``), and the final database
     - 34.3 fF
     - 322.4 ps

The net's wire is the same in all three (11 resistors, 4.4 kOhm in
all); only its coupling changed, from 23.5 to 27.2 fF. Comparing the
coupling capacitances by neighbour net in the two extractions, all of
the rise but small changes comes from ``repeater_1626_net`` (0 to
3.7 fF). Round 2 had sized ``repeater_1626`` from BUFx8 to BUFx10 for
304.4 ps at ``u_port6/tod_ns[27]``, just over its 304 ps target; its net
lost its wire, and the router laid the new one beside the segment. The
fill cells, which carry only their rails, change nothing: the routed
database without them extracts to the same 34.3 fF.

No round checks slew after its own routing, and both rounds read this
pin under their target, so nothing repaired it. The cure is a last round
on the routed database: extract it, split or size up each segment over
the target, and route again only what changed. It is not built, and the
item stands in ``signoff/pending`` with this figure and cause.

Sign-off
--------

``make signoff`` ran ``signoff run`` at every level; the locked limits
sat beside the clone, so the lock check compared them at each level.
``--release`` runs were made beside it in folders of their own
(``--out build/signoff-release/NAME``) on the levels that had passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_port``
     - ``cng_port_eco``
     - ``cng_top``
     - ``cng_top_eco``
   * - verdict in ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL: electrical, frozen, record; with the pending list of
       commit a1a8889 and ``--record``: SIGNOFF OPEN, electrical open
   * - verdict with ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - not run
   * - setup at SS
     - +28.9 ps
     - +11.7 ps
     - +40.8 ps
     - +36.6 ps (``out_read_slot_q`` to ``fb_desc[10]``)
   * - hold at FF (TT)
     - +0.8 ps (+11.7 ps)
     - +5.3 ps (+11.4 ps)
     - +9.9 ps (+17.9 ps)
     - +10.7 ps (+18.3 ps)
   * - worst slew at SS
     - met
     - met
     - 0.3037 ns
     - 0.3224 ns, over 0.32 ns
   * - clock-pin slew at TT
     - 46.7 ps
     - 49.6 ps
     - 49.9 ps
     - 52.6 ps
   * - port-register skew at SS
     - 24.0 ps
     - 25.7 ps
     - 9.3 ps
     - 9.6 ps
   * - static drop (VDD, VSS)
     - 0.187%
     - 0.195%
     - 1.61%, 1.59%
     - 1.62%, 1.60%
   * - cell area
     - 4,872.0 um2
     - 4,877.6 um2
     - 4,935.2 um2
     - 4,940.0 um2
   * - power (estimate)
     - 22.4 mW
     - 22.5 mW
     - 182.5 mW
     - 183.0 mW
   * - ECO cells (added, resized, moved, removed)
     -
     - 54, 11, 0, 0
     -
     - 44, 12, 0, 0

The figures of ``cng_port``, ``cng_port_eco`` and ``cng_top`` equal those
of runs 014 and 017, as their databases are the same. Routing and LVS are
clean at every level; the DRC deck passes on its sampled windows (36 of
120 at the partition, 212 of 1,056 at the top, with ``--release`` too).
Apart from the slew pin, ``cng_top_eco`` failed two checks of the
project's records: ``frozen`` on the row ``cng_top_eco:frozen`` of
``signoff/pending``, under which nothing failed any more (every frozen
item passes: ports, logic, outline, pins, pin order and placement
unchanged), and ``record`` on ``eco_cells_changed``, 56 against the 35 that
run 016 had recorded. The row is removed, and the slew pin listed, in
commit a1a8889. ``signoff run signoff/cng_top_eco.toml --record -j 12``
on the same database at that commit then gave SIGNOFF OPEN (29 checks
passed, electrical open on the listed pin) with the same figures, and
wrote them to ``runs/signoff.csv`` in place of run 016's.

The own checks passed before the update (flat timing: func setup
+13.6 ps at SS, hold +0.8 ps at FF; SLVT share 1.0%, 0.7%, 1.0%;
utilization 53.7% at placement; latency 12 cycles on every port in 18
runs; scan flush; four-state run) and after it (flat timing: func setup
+10.2 ps at SS, hold +5.3 ps at FF; SLVT share 1.0%, 0.6%, 0.9%; latency
12 cycles, RTL and netlists; scan flush; four-state run; no banned cell
in 71,034 instances of the partition, 100,362 of the top, or over the
block). The pending row for flat timing after the update is removed.

Times
-----

With two lanes of 7 threads: the partition's sign-off 20 minutes, its
kit ECO 14 minutes and that sign-off 28 minutes, beside the partition's
``--release`` sign-off; the top's sign-off 78 minutes and the top's kit
ECO 110 minutes, beside the top's ``--release`` sign-off; the top's
sign-off after the update 57 minutes at ``-j 14`` beside a second
sign-off run; the own checks 8 minutes each time. The rest of the top
from its first ECO round's routing to GDS took 58 minutes at 14 threads.

Still open, or not checked
--------------------------

* ``cng_top_eco`` misses slew on ``repeater_1491/A`` by 2.4 ps; the last
  round after routing that would repair it is not built, so release 1.0
  is not cut and the ``--release`` run of this level was not made.
* The DRC deck samples windows; the windows it left out were not checked.
* The boundary hold margins, DRT-1231's cause (no stop in this run's kit
  ECO) and the thin hold margin of the partition (+0.8 ps) stand as in
  run 017.
