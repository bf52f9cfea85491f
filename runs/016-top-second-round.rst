Run 016: a second ECO round on the top's routed database
==========================================================

The partition is run 014's (commit 379b96d), unchanged. The top continues
from run 015's trial d: its detailed routing and first ECO round are
unchanged, and the first round's routed database was kept as ``eco1.odb``.
The second round of commit 2ca2dc4 was built on it by ``make`` with
``THREADS=10``.

Cause and fix
-------------

Trial d failed sign-off on four pins, all of them timed by the first ECO
round on estimated wires.

* Hold, -8.4 ps at FF on ``u_hub.u_merge.gen_port[3].u_fifo.head[76]_reg/SI``
  and one more scan-shift endpoint. The capture clock passes through
  ``clock_split_195209``, a clock-leaf buffer that the round added and
  legalized after its hold repair, 20.1 ps of delay that the launch
  register's leaf does not have.
* Slew, 0.337 and 0.321 ns at SS on ``repeater_1481/A`` and
  ``repeater_1503/A``. Both are driven by planned repeaters (BUFx4f) at
  the start of a pair-channel segment of two partition pitches. The
  repeaters stand FIRM, so no repair sizes them, and the flow's estimate
  showed no violation there. Extracted, the 95.9 um segment from
  ``repeater_1482`` measures 4.55 kohm and 35.4 fF, where the
  specification had estimated 1.23 kohm and 14.4 fF from the platform's M7
  figures.

The ECO stage now ends with a second round (``flow/eco_round2.tcl``). It
extracts the first round's routed database again and repairs slew, setup
and hold on extracted wires for every net, the first round's own included.
Tie splitting, clock-leaf splitting and straight guides are not repeated.
Ahead of the repair, the top's ``flow/cng_top/eco2.tcl`` sizes up each
FIRM buffer whose load sees more than 0.304 ns (95% of the 0.32 ns limit)
one step of the ladder BUFx4f, BUFx6f, BUFx8, BUFx10, BUFx12f at a time,
until no driver changes. On the same database ``repair_design`` had left
both pins as they were, even with those repeaters released from FIRM.
It sizes and buffers on estimated wires, which showed no violation there.

The second round
----------------

From ``build/cng_top/eco2.log``::

    eco2_unrepaired: wns 36.1 ps, tns 0.0 ps
    eco: repeater_1482 to BUFx6f_ASAP7_75t_L, repeater_1481/A at 336.9 ps
    eco: repeater_1504 to BUFx6f_ASAP7_75t_L, repeater_1503/A at 320.7 ps
    eco: repeater_1571 is the ladder's largest, u_port5/scan_in[2] stays at 326.7 ps
    eco: 19 sizes up of slow drivers
    [INFO RSZ-0046] Found 78 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 95 hold buffers.
    eco: 96 cells added, 110 cells added, resized or moved, 98 beside them, 521 nets to route, 425 wires taken off

Before repair the round read hold -9.4 ps at FF (trial d's sign-off:
-8.4 ps). Fourteen repeaters were sized up: twelve to BUFx6f,
``repeater_1482`` to BUFx10 (``repeater_1481/A`` then 300.0 ps) and
``repeater_1571`` to BUFx12f. After repair it read setup +36.1 ps and hold
+10.0 ps at FF. The routing stopped once on DRT-1231 at
``u_hub.u_merge.gen_port[4].u_fifo.head[64]_reg/SE``, whose net was
released, and the second attempt ended with 0 violations after five
iterations (2,156, 109, 70, 6, 6, 0). The router changed 12 of 27,944
kept wires.

Sign-off
--------

``signoff run signoff/cng_top.toml -j 7 --record`` gave SIGNOFF PASS. All 29
checks passed, and frozen, antenna, rebuilt, faults and record were not
applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 015, trial d
   * - setup at SS
     - +37.6 ps
     - +37.5 ps
   * - hold at FF (TT)
     - +10.5 ps (+18.1 ps)
     - -8.4 ps (-3.6 ps)
   * - worst slew at SS
     - 0.305 ns (``wire1659/A``)
     - 0.337 ns
   * - clock-pin slew at TT
     - 44.1 ps
     - passes
   * - IR drop, VDD
     - 1.61%
     - 1.61%
   * - router violations, DRC markers judged
     - 0, 0 (212 of 1,056 windows)
     - 0, 0
   * - cell area
     - 4,953.1 um2
     - 4,942.7 um2
   * - power (estimate)
     - 182.5 mW, 179.3 mW of it in the SRAMs
     -

The kit update's ECO of the top
-------------------------------

The kit update's ECO of run 016's top was built by ``make
cng_top-eco-final`` with ``THREADS=8`` at commit c507d20, on the
partition's ECO views of run 014. A first attempt with the shared
``flow/kit_eco.tcl`` ran the top's first-round wrappers again: it
replaced all 34 tie cells, split three more clock leaves, and its second
round stopped in legalization (DPL-0033), because it had sized up
repeaters that the update's ECO must keep in place. The top now has its
own kit script, ``flow/cng_top/kit_eco.tcl``, in two rounds. It swaps the
banned cells and then repairs with the shared procedures only. Each
segment of a planned repeater whose load sees more than 0.304 ns of slew
at the update's capacitance takes a BUFx4f halfway along it, since the
repeater itself cannot grow in place.

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (setup SS, hold FF)
     - Edits
     - After repair
     - Routing
   * - 1
     - +27.9 ps, +9.3 ps
     - 6 ``BUFx2_ASAP7_75t_SL`` to ``_L``, 13 segments split (0.305 to
       0.326 ns before), 9 slew buffers, 4 hold buffers, 26 cells added
     - +27.9 ps, +10.1 ps
     - 683, 65, 25, 1, 1, 0 violations; 13 of 28,372 kept wires changed
   * - 2
     - +26.0 ps, +9.9 ps
     - 2 hold buffers
     - +26.0 ps, +10.1 ps
     - 112, 13, 12, 1, 1, 0 violations; 0 of 28,483 kept wires changed

Both routings stopped once on DRT-1231 at
``u_hub.u_merge.gen_port[4].u_fifo.head[64]_reg/SE`` and passed on the
second attempt.

``signoff run signoff/cng_top_eco.toml -j 12 --record`` gave SIGNOFF PASS,
30 checks. The frozen check found 28 cells added, 7 resized (the 6 swaps
and one repair), none removed and none moved. Setup is +30.1 ps at SS,
hold +10.3 ps at FF (+18.4 ps at TT), the clock-pin slew 46.0 ps at TT and
the drop 1.62% on VDD and 1.60% on VSS. The worst slew is 0.3196 ns at SS
on ``repeater_1481/A``, 0.4 ps under the limit. The round had read that pin
under the 0.304 ns target, so it took no buffer. The cell area is
4,956.2 um2, and the power 183.0 mW, an estimate of which the SRAMs take
179.7 mW. The own checks after the update (``make signoff-checks ECO=1``)
found no banned cell among the 43 at either level, 12 cycles of latency
on every port, and a flat-timing miss of 25.5 ps on the same ``fb_ready``
path.

Still open, or not checked
--------------------------

* After the kit update, ``repeater_1481/A`` passes slew by 0.4 ps. The
  round's own extraction read it under 0.304 ns, about 16 ps less than
  sign-off. The cause of that gap, which the top before the update did
  not show (336.9 ps on both), was not found.
* Partition inputs carry no slew limit in the partition's Liberty views,
  so sign-off does not judge them. After the second round
  ``u_port5/scan_in[2]`` still sees 0.327 ns at SS from a BUFx12f
  repeater. The partition's own sign-off assumed a BUFx2 driving cell.
* The mutant draw passes at 93.3% with two survivors inside the
  partitions' copies.

  - Bit 39 of ``u_port4.u_regs.u_notify_count`` stuck at 0 (mutant 14)
    cannot be reached in simulation. The counter's proof fails on it
    (``DONE (FAIL)``, assertion at ``stat_counter_props.sv:52``, step 1),
    and CI now plants it as a second bad case of the proof (commit
    9de7480).
  - ``armed_q`` inverted in partition 3's register handshake (mutant 8)
    was not caught. In the mutated netlist the inverted register also
    feeds its own hold path, so the mutant delays each access by one core
    cycle, which the interface manual's access window allows, and differs
    otherwise only when a request is still seen high in the first cycle
    after a core reset. Legal stimulus never does that: the ring node
    drops its request during the core reset and claims nothing until its
    own reset flag falls. All 11 bench runs pass on the mutant, and a
    trial test with a core reset at each of 190 cycles of a register
    write, each followed by an early request, passed on it too (52 s, not
    kept). The mutant stays a survivor.
* Every ECO routing of the top stopped once on DRT-1231 at the same pin
  (``u_hub.u_merge.gen_port[4].u_fifo.head[64]_reg/SE``), even after its
  net had been routed again in the round before. Its cause was not found,
  and each stop costs about ten minutes.
* Flat timing (``make signoff-checks``) fails in func at SS by 16.5 ps
  from ``fb_ready`` into ``u_hub.u_merge.pop_full_q[4]_reg``. The port
  passes through ``hold4461`` (HB4xp67, 102 ps) ahead of its port buffer,
  and flat timing puts the port's reference on a partition register whose
  clock arrives 111 ps after the hub's. At the top the same path passes.
  The hold cell is needed at the top: on sign-off's FF parasitics the
  port's minimum delay of 0 stands at 203.2 ps, the mean arrival, and the
  hub's merge registers are clocked at 244.9 ps behind the delay buffers
  that balance the hub against the partitions. With ``hold4461`` (33.0 ps
  at FF) the path to ``out_read_slot_q`` keeps 37.3 ps of hold before
  uncertainty. A minimum input delay from the egress side's own clock to
  output, or a smaller hold cell, would return most of the 102 ps at SS
  to the flat budget. Neither was tried. The other own checks pass: SLVT
  share, partition utilization, latency, scan flush and the four-state
  run.
