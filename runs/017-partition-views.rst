Run 017: the partition's timing views with their wires, and the top rebuilt on them
=====================================================================================

The partition is run 014's (commit 379b96d), unchanged. Its views were
written again by commit ebbc77c, and the top was rebuilt on them by
``make cng_top-final`` with ``THREADS=12`` from that commit (commit
c1a8d57 changes only the rule of the views after the kit update). Its
second ECO round was built again from commit dfe3292, and that top is the
one signed off.

Cause
-----

Flat timing of run 016 put the reference pin of the top's port budgets on a
partition register, ``u_port5/s5_desc[71]_reg``, and missed setup by
16.5 ps from ``fb_ready`` into the merge's full flags. Reading the clock
arrival of every register in the flat netlist (``sta``, sign-off's SPEF of
both levels, ``clock_arrival::measure`` of the sign-off SDC library):

.. list-table:: Mean register arrival of ``core_clk`` in flat timing, run 016 (ps)
   :header-rows: 1

   * - Corner
     - Hub (7,837 registers)
     - Each partition (5,731 registers)
     - All registers
   * - SS
     - 372.3
     - 433.2 to 434.3
     - 424.7
   * - FF
     - 228.6
     - 278.4 to 279.2
     - 271.4

The top's clock tree stage had balanced the hub to the partitions at
359.1 ps (SS) and 232.3 ps (FF): the partition pin's arrival plus the
partition's own tree from the latency file of its view, 156.4 ps at SS and
92.0 ps at FF. Sign-off of the partition measures that tree as 267.3 ps
at SS and 162.3 ps at FF (run 014).

``flow/abstract.tcl`` ran ``extract_parasitics`` and then wrote the
Liberty view and the latency file without reading the SPEF back. OpenROAD
keeps an extraction in its database until its SPEF is read, so the views
held no wire at all. In a session of the script the mean register arrival
at SS read 156.36 ps before the extraction and 156.36 ps after it; with
sign-off's SPEF read in the same session it read 252.62 ps, and with the
script's own extraction written and read back also 252.62 ps. The
kit's via resistances are set (``setRC.tcl``), so the flow's extraction
equals sign-off's. The hand-off copied the same wireless views.

Every arc of the views was short by its wires. ``fb_valid``'s
clock-to-output at the table's first point was 140.3 ps at FF and 246.8 ps
at SS; with the wires it is 230.6 ps and 402.6 ps. The top's own
sign-off read the same views, so it could not see the difference; flat
timing did. The plan's 35 ps of extra hold margin on ``fb_valid`` and
``fb_desc`` was set against one of its symptoms in flat timing (run 014),
and stays in this run.

Fix
---

``flow/abstract.tcl`` writes the extraction as SPEF and reads it back
before writing each view, one corner per session as before, and stops if
the mean register arrival of ``core_clk`` does not move once the SPEF is
in. With the ``read_spef`` line taken out of a copy of the script, the
session stopped as it should::

    Error: abstract.tcl, 25 the views' parasitics are not annotated: core_clk latency stays at 92.0068875917863 ps

The views after the kit update had depended on the database and the kit's
files only, so a change to the script would not have rebuilt them; they now
have a content stamp over the script and the partition's late setup
(commit c1a8d57).

.. list-table:: Latency files of the partition's views (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Before (no wires)
     - After
     - After the kit update
   * - ``core_clk``
     - slow
     - 156.4
     - 252.6
     - 259.0
   * - ``core_clk``
     - typical
     - 115.2
     - 190.1
     - 194.8
   * - ``core_clk``
     - fast
     - 92.0
     - 155.5
     - 159.3
   * - ``ring_clk``
     - slow
     - 52.2
     - 71.9
     - 72.8
   * - ``ring_clk``
     - fast
     - 31.1
     - 47.9
     - 48.5

Sign-off drives the clock pins by a ``BUFx2_ASAP7_75t_R`` and reads 267.3
ps at SS; the views are written with no driving cell, since the top drives
the pins from its own tree.

The top, stage by stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 017
     - Run 016
   * - placement (ideal clocks)
     - +121.6 ps
     - +149.4 ps
   * - clock tree, before repair
     - +85.7 ps
     - +116.3 ps
   * - clock tree, after repair
     - +15.8 ps, 399 hold buffers
     - +27.8 ps, 548 hold buffers
   * - global route
     - +29.6 ps, hold +10.0 ps, 150 hold buffers, overflow 185
     - +20.1 ps, hold +10.1 ps, 229 hold buffers, overflow 181
   * - detailed route
     - 8 violations after 40 iterations
     - 29 violations
   * - ECO round 1, before repair
     - +22.2 ps, hold +5.5 ps
     - +49.7 ps
   * - ECO round 1, after repair
     - +54.8 ps, hold +10.0 ps, 130 hold buffers, 11 slew buffers, 34 tie
       cells
     - +49.7 ps
   * - ECO round 1, routing
     - DRT-1231 once at ``u_hub.u_merge.gen_port[0].u_fifo.entry[542]_reg/SE``,
       then 4,810, 380, 241, 9, 1, 1, 0 violations; 30 of 27,166 kept wires
       changed
     - DRT-1231 once, 0 violations
   * - ECO round 2, before repair
     - +38.4 ps, hold -4.1 ps
     - +36.1 ps, hold -9.4 ps
   * - ECO round 2, after repair
     - +38.4 ps, hold +10.0 ps, 81 hold buffers, 3 slew buffers, 12
       repeaters sized up
     - +36.1 ps, hold +10.0 ps, 95 hold buffers
   * - ECO round 2, routing
     - 2,071, 210, 95, 6, 0 violations; 13 of 27,803 kept wires changed
     - DRT-1231 once, 0 violations

At the clock tree stage the hub's registers now stand 6.8 ps after the
partitions' at SS (462.5 against 455.6 ps) and 16.5 ps before them at FF
(279.5 against 296.0 ps), where run 016 had them 13.1 ps after at SS and
3.1 ps before at FF against the wireless views.

The make run took 219.5 minutes at ``THREADS=12``, beside the clean
checkout's partition at ``THREADS=10`` under ``nice``.

Sign-off of the first build
---------------------------

``signoff run signoff/cng_top.toml -j 14 --record`` on the first build
(commit ebbc77c) failed electrical on one pin, and every other check that
had reported by then passed (slack 36 of 36, LVS, IR, routing, mutants,
clocks); the run was stopped during DRC to give the second round's routing
the cores::

    fail slew/func/SS: 1 pins over; worst repeater_1639/A 0.4376 ns (at most 0.32)

``repeater_1639`` is a planned repeater (BUFx4f) whose input net comes
74 um from ``place1202``, a BUFx2 placement buffer. The second round's
size-up ladder started at BUFx4f, so it passed that driver over without a
word, and ``repair_design`` sizes on estimated wires, which showed no
violation. Flat timing on this build passed (setup +13.6 ps at SS, hold
+0.8 ps at FF).

Commit dfe3292 starts the ladder at BUFx2 and names every slow driver that
it cannot size. ``make cng_top-final`` then ran the second round again from
the first round's database (43 minutes at ``THREADS=12``)::

    eco: wire5042 to BUFx3_ASAP7_75t_L, repeater_1621/A at 359.2 ps
    eco: place1202 to BUFx3_ASAP7_75t_L, repeater_1639/A at 437.1 ps
    ...
    eco: place1202 to BUFx12f_ASAP7_75t_L, repeater_1639/A at 325.9 ps
    eco: place1202 is the ladder's largest, repeater_1639/A stays at 321.5 ps
    eco: 19 sizes up of slow drivers

The ladder's top left the pin at 321.5 ps in the round's own timing, over
its 304 ps target. The repair otherwise matched the first build (81 hold
buffers, hold +10.0 ps, setup +38.4 ps), and the routing ended with 0
violations after 1,906, 199, 82, 10 (14 of 27,796 kept wires changed).

Sign-off
--------

``signoff run signoff/cng_top.toml -j 14 --record`` on commit dfe3292's
build: SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (commit dfe3292)
     - Run 016
   * - setup at SS
     - +40.8 ps (``u_hub.u_merge.out_read_slot_q_reg`` to ``fb_desc[10]``)
     - +37.6 ps
   * - ``fb_ready`` to the full flags, setup at SS
     - +56.7 ps
     - passes
   * - hold at FF (TT)
     - +9.9 ps (+17.9 ps), inside the hub's FIFO 0
     - +10.5 ps (+18.1 ps)
   * - worst slew at SS
     - 0.3037 ns (``repeater_565/A``)
     - 0.305 ns
   * - clock-pin slew at TT
     - 49.9 ps
     - 44.1 ps
   * - ``core_clk`` port-register skew at SS
     - 9.3 ps
     - passes
   * - IR drop, VDD and VSS
     - 1.61%, 1.59%
     - 1.61%, 1.59%
   * - router violations, DRC markers judged
     - 0, 0 (212 of 1,056 windows)
     - 0, 0
   * - LVS
     - clean (0 shorts, 0 of 28,244 nets open)
     - clean
   * - cell area
     - 4,935.2 um2
     - 4,953.1 um2
   * - power (estimate)
     - 182.5 mW, 179.3 mW of it in the SRAMs
     - 182.5 mW

All 29 checks passed in 2,200 s; frozen, antenna, rebuilt, faults and
record were not applicable.

Own checks
----------

``make signoff-checks`` on this top and run 014's partition passed all six:
flat timing (func setup +13.6 ps at SS from ``u_hub.u_merge.out_read_slot_q_reg``
to ``fb_desc[10]``, func hold +0.8 ps at FF inside ``u_port6``'s queue
state, shift +4,055.3 ps and +7.7 ps), SLVT share (1.0%, 0.7%, 1.0%),
partition utilization (53.7% at placement), latency (12 cycles on every
port in 18 runs), scan flush and the four-state run. The top holds six
banned buffers (``BUFx2_ASAP7_75t_SL``) before the kit update.


Clean checkout
--------------

``make signoff`` was started with ``THREADS=10`` in a clone of commit
c1a8d57 with an empty build folder. Its partition came out byte for byte
equal to run 014's at every stage (``synth.v``, ``floorplan.odb`` through
``final.odb``, by SHA-256); the two ``final.gds`` differ only in the
date fields of their structure records (1,192 bytes).

The same make run went on to the top at ``THREADS=10``. Its floorplan,
placement, clock tree, global route and detailed route came out equal to
the first build's above (SHA-256), though that build ran at 12 threads. It was stopped during
the top's sign-off, to give that run the cores, and resumed after it; a
run ends with the machine's session, so the rest of the clean checkout's
``make signoff`` (the top's detailed routing onwards, the kit update's
ECO at both levels and their sign-off) stays open, to be resumed by
``make`` from its saved stage databases.

Still open, or not checked
--------------------------

* The top after the kit update (``cng_top_eco``): its run 016 sign-off
  stood on run 016's top and on views without wires, and is withdrawn.
  The kit ECO and its sign-off must run again on this top (about two and
  a half hours), and flat timing and the banned-cell count after the
  update with them.
* ``repeater_1639/A`` is the one pin that the size-up ladder could not
  bring under its 304 ps target (321.5 ps in the round's timing, at
  BUFx12f). Sign-off reads every pin under 0.3037 ns after the routing,
  so it passes, but the round's own figure for it was not confirmed on a
  fresh extraction. A buffer halfway along the segment, as the kit ECO
  does for FIRM repeaters, is the cure if the kit update's capacitance
  pushes it over.
* The plan's extra hold margins at the boundary (the partitions'
  clock-to-output derated to 0.85 at the top, 35 ps more on ``fb_valid``
  and ``fb_desc``) were kept. Whether the wired views make them unneeded
  was not tried.
* Every ECO routing of the top stopped once on DRT-1231 in the earlier
  runs; here the first round stopped once (on a new pin) and the second
  round did not. Its cause was not found.
* Release 1.0 needs the clean checkout's ``make signoff`` to finish.
