Run 019: the top's third kit-ECO round, make signoff, release 1.0
=================================================================

Run 019 continues run 018's clone and build folder (started empty at
commit c1a8d57, carried by make, whose stages are rebuilt only when the
content of their inputs changes). It adds a third round to the top's kit
ECO, builds it, and runs ``make signoff`` at the commit that builds it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command, threads
     - What it built
   * - 180ae95, fe2129e
     - ``make cng_top-eco-final``, ``THREADS=7``
     - the top's kit ECO from its third round on: the round, its routing,
       the slew check, fill and GDS (47 minutes); the first try, at
       180ae95, stopped at the round's close on a missing record of cell
       sizes, which fe2129e gives
   * - fe2129e
     - ``make signoff``, ``THREADS=7`` in each of two lanes
     - found every level up to date, signed each level, and ran the own
       checks before and after the update
   * - fe2129e
     - ``make handoff``, ``THREADS=1``
     - the hand-off files of the top after the update again; the other
       levels' were up to date

Commit 180ae95 renames the second round's output from ``routed.odb`` to
``eco2.odb``; run 018's ``routed.odb`` was renamed so by hand, unchanged,
and the third round started from it. No stage before the top's kit ECO
has an input that changed after run 018, so the partition, the top and
the partition's kit ECO are run 018's databases, and the top's kit ECO
is run 018's through its second round.

The third round
---------------

In run 018 the top after the kit update failed sign-off on one pin:
``repeater_1491/A`` at 0.3224 ns of slew at SS, against 0.32 ns. The
second round had sized up ``repeater_1626``, whose net the router laid
again beside the 95.6 um segment into that pin, and no round read slew
after its own routing. The third round (``flow/cng_top/kit_eco3.tcl``)
extracts the second round's routed database with the kit's rules, takes
the first two rounds' steps on it (split each planned segment whose load
is over 0.304 ns at SS, then size up each placement buffer over it, with
the planned repeaters held), runs no repair, and routes only what
changed. ``flow/slew_check.tcl`` then extracts the routed result and
fails the stage on any pin over its slew limit.

.. list-table::
   :header-rows: 1

   * - Before (setup SS, hold FF)
     - Edits
     - After
     - Routing (violations by iteration)
   * - +31.7 ps, +9.8 ps
     - ``segment_split_05310`` (BUFx4f) halfway from ``repeater_1492``
       to ``repeater_1491/A``, at 322.4 ps before; no size up; 1 cell
       added, 4 nets routed again, 3 wires taken off
     - +31.7 ps, +9.8 ps
     - 3, 0; 0 of 28,283 kept wires changed by the router; no DRT-1231

The slew check on the second round's database (``eco2.odb`` with its
extraction ``eco2.spef``, run by hand with the stage's command) fails, as
it should: 1 pin over its limit, ``repeater_1491/A`` at 322.4 ps, worst
slack -2.4 ps. On the third round's routed database it passes: 0 pins
over their limit, worst slack +12.8 ps, and two pins over the 304 ps
target:

* ``u_hub.u_merge.gen_port[5].u_fifo.push_data[10]_reg/D`` at 307.2 ps,
  driven by the planned repeater ``repeater_973``. The round did not
  split it: ``split_slow_segments`` looks the load's instance up by the
  name that OpenSTA gives (``gen_port[5]``), while the database holds it
  with escaped brackets (``gen_port\[5\]``), so it finds no instance and
  passes the pin over without a word (one lookup of each name was tried
  on ``eco2.odb``). By the same code, every load whose name holds a
  bracket, the hub's registers among them, is passed over so in all three
  rounds; they were not counted. The slew check reads
  every pin, and this one is under the limit.
* ``u_port4/fb_credit`` at 314.8 ps, a partition input, which the
  partition's Liberty views do not limit; its driver, an
  ``INVx2_ASAP7_75t_R``, is on no step of the ladder.

Sign-off
--------

``make signoff`` ran ``signoff run`` at every level, with the locked
limits beside the clone, so the lock check compared them at each level.
The top after the update was signed first with ``--record`` (at commit
fe2129e, before ``make signoff`` reached it): SIGNOFF FAIL on one item
alone, ``pending/slew/*/SS``, since nothing failed under the pending row
of run 018 any more; every other check passed, and its figures went into
``runs/signoff.csv``. Commit c2b5f6f removes the row and the figures;
the clone was carried to it, which changes no stage's input, before
``make signoff`` signed that level and ``--release`` ran on it in a
folder of its own.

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
     - SIGNOFF PASS, 31 checks
   * - verdict with ``--release``
     - SIGNOFF PASS (run 018)
     - SIGNOFF PASS (run 018)
     - SIGNOFF PASS (run 018)
     - SIGNOFF PASS, 31 checks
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
     - 0.3072 ns (``push_data[10]_reg/D`` in the merge's FIFO 5)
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
     - 4,940.1 um2
   * - power (estimate)
     - 22.4 mW
     - 22.5 mW
     - 182.5 mW
     - 183.0 mW
   * - ECO cells (added, resized, moved, removed)
     -
     - 54, 11, 0, 0
     -
     - 45, 12, 0, 0

The figures of ``cng_port``, ``cng_port_eco`` and ``cng_top`` equal run
018's, as their databases are the same. Routing and LVS are clean at
every level; the DRC deck passes on its sampled windows (36 of 120 at the
partition, 212 of 1,056 at the top). The third round moved the top's
slew from 0.3224 ns at ``repeater_1491/A`` to 0.3072 ns at another pin;
setup, hold and the other figures of the top after the update stay
within 0.1 ps of run 018's.

``make signoff`` ended with ``SIGNOFF LANES: every step passed``. The
own checks passed before the update (flat timing: func setup +13.6 ps at
SS, hold +0.8 ps at FF; SLVT share 1.0%, 0.7%, 1.0%; utilization 53.7% at
placement; latency 12 cycles on every port in 18 runs, RTL and netlists;
scan flush; four-state run) and after it (flat timing: func setup
+10.2 ps at SS, hold +5.3 ps at FF; SLVT share 1.0%, 0.6%, 0.9%; latency
12 cycles, RTL and netlists; scan flush; four-state run; none of the 43
banned cells in 71,034 instances of the partition or 100,363 of the top).


Times
-----

The third round took 47 minutes at 7 threads to GDS: 1 minute of
extraction, 2 of edits, 40 of routing (two iterations of the detailed
router over the whole die, 25 and 15 minutes), 2 for the slew check's
extraction and check, and 3 for fill and GDS. With two lanes of 7
threads, the partition's sign-off took 21 minutes, its sign-off after the
update 22, the top's sign-off 70 and the own checks 8, beside the
``--record`` run of the top after the update (70 minutes at ``-j 7``) and
then its ``--release`` run (80 minutes at ``-j 7``).
Last, the top's sign-off after the update took 61 minutes at ``-j 14``
(27 minutes of it beside the ``--release`` run and 19 beside a dry run
of CI) and the own checks after
the update 8 minutes.
``make handoff`` rebuilt the top's hand-off files after the update in
7 minutes at one thread.

Still open, or not checked
--------------------------

* The DRC deck samples windows; the windows it left out were not checked.
* The ECO rounds' slew steps pass over every load whose database name
  holds escaped brackets (above); the slew check after the last round
  reads every pin.
* The boundary hold margins, DRT-1231's cause (no stop in this run) and
  the thin hold margin of the partition in flat timing (+0.8 ps) stand as
  in run 017.
* Detailed routing of the top starts from a global route with overflow
  185 (run 017).
