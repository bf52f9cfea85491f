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

Still open, or not checked
--------------------------

* Partition inputs carry no slew limit in the partition's Liberty views,
  so sign-off does not judge them. After the second round
  ``u_port5/scan_in[2]`` still sees 0.327 ns at SS from a BUFx12f
  repeater. The partition's own sign-off assumed a BUFx2 driving cell.
* The mutant draw passes at 93.3% with two survivors inside the partitions'
  copies: ``armed_q`` inverted in partition 3's register handshake, and
  bit 39 of a notification counter stuck at 0.
* Routing stopped on DRT-1231 once in the second round, as in every ECO
  routing of the top so far.
