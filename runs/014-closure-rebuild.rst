Run 014: both levels rebuilt by make with the closure changes, and the kit update's ECO
======================================================================================

Both levels were built by ``make`` from commit 379b96d, the partition with
``THREADS=10`` and the top with ``THREADS=8`` up to global routing and 12
from there: the partition's designed clock tree, its drivers for every
output, its ECO round, the face-edge minimum delays, and at the top the
merge's full-flag copies, the planned repeaters, the new power grid and
bump array, and its ECO round. The kit update's ECO then ran on each
level's final database.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement
     - +22.9 ps
     -
     - 53.7% sizing utilization, as in run 009
   * - clock tree
     - -0.2 ps
     - +4.7 ps
     - designed tree
   * - global route
     - +18.7 ps
     - +5.2 ps
     - 1,563 hold cells (2,972 in run 009)
   * - detailed route
     -
     -
     - 0 violations after iteration 3
   * - ECO round
     - +24.9 ps (OpenROAD, own extraction)
     -
     - 59 cells added, 438 nets routed again; the router stopped once with
       DRT-1231 on ``u_queue_state.s1_stamp[4]_reg/SI``, whose net
       ``flow/reroute.sh`` then released; 0 violations, 9 of 32,175 kept
       wires changed

The final database holds 1,615 hold cells and stands at 59.6% utilization
(61.2% in run 009): the clock tree adds 2.87 points, hold cells 1.70,
repeaters 1.10, port buffers 0.18 and timing repair 0.04.

``signoff run signoff/cng_port.toml --record`` (``-j 3``) gave SIGNOFF PASS
in both modes: 28 checks passed. Setup +28.9 ps at SS, hold +0.8 ps at FF
(+9.2 ps at SS), port-register skew 24.0 ps against 47.1 ps (54.9 ps in run
012), mean clock arrival 267 ps at SS, clock-pin slew 46.7 ps at TT, static
drop 0.187% at 22.4 mW (an estimate), no router violation or deck marker,
mutants 96.7% caught, lines and branches 100% covered. A first full run
had failed only on the pending row of the port-register skew, under which
nothing failed any more, and on the record of the cell area (4,872 um2
against 5,027); the row was removed and the second run recorded the new
figures.

The partition's hold at FF is thin (+0.8 ps): the ECO round repaired hold
to 6 ps on the flow's own extraction, which reads some paths about 5 ps
better than sign-off's.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement
     - +93.4 ps
     -
     - 2,355 planned repeaters on 1,149 chains
   * - clock tree
     - +66.6 ps
     - +24.1 ps
     - 8,551 hold buffers, 7,766 of them moved next to their loads
   * - global route
     - -8.8 ps (TNS -27.4 ps)
     - -5.8 ps
     - 263 more hold buffers; overflow 511 (M6 430, max 5 in a cell)
   * - detailed route, 44 iterations
     -
     -
     - 12,768 violations after iteration 0, 83 after 3, 16 at the end,
       all on 7 repeater nets that short to partitions 2 and 3 or to a
       supply strap between x = 200 and 235 um at the channel of
       partitions 2 and 3
   * - ECO round
     - +21.3 ps (OpenROAD, own extraction)
     -
     - 30 cells added (7 hold buffers), 93 nets routed again

The setup miss at global route was reported from the merge's
``out_full_q`` to FIFO 7's read slots, through placement buffers of fanout
13 to 21 (-8.8 ps). A trace of the database's connections from that read
slot back to the registers finds only FIFO 7's own full-flag copy, not
``out_full_q``, so the report and the netlist disagree on this path; it was
not settled before the ECO round, which read +21.3 ps on extracted wires.

The hold margin of 25 ps, raised from 10 ps to cover run 012's gap
between the flow and sign-off on the feedback inputs, applied to every
path of the hub: 8,551 hold buffers went in at the clock tree stage, most
on the FIFOs' entry registers, which take ``push_data`` with no logic
between. The margin belongs on the partition-to-hub paths alone.

The router's last violations lie where the planned repeaters crowd the
channel of partitions 2 and 3 at x = 200 to 235 um, below the feedback
pins: the chains of partitions 0 and 1 pass there beside the repeaters of
partitions 2 and 3 themselves, and the global route's overflow (511) lay
in the same place. Repeaters spread along the channel, or fewer of them
at the pair channels, are the fix for the next build.

Kit update's ECO at the partition
---------------------------------

``make cng_port-eco-final`` ran ``flow/kit_eco.tcl`` on run 014's signed
partition: 11 instances of ``BUFx2_ASAP7_75t_SL`` swapped in place for
``BUFx2_ASAP7_75t_L``, two resized cells that no longer fitted kept their
size, 54 cells added, 332 nets routed again with 0 violations and 1 of
32,336 kept wires changed by the router. ``signoff run
signoff/cng_port_eco.toml`` gave SIGNOFF PASS (30 checks; the first run had
found the GDS missing, since only the views had been built, and the second
ran after ``make cng_port-eco-final``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed partition
     - After the kit update
   * - Setup at SS
     - +28.9 ps
     - +11.7 ps
   * - Hold at FF
     - +0.8 ps
     - +5.3 ps
   * - Port-register skew at SS
     - 24.0 ps
     - 25.7 ps
   * - Clock-pin slew at TT
     - 46.7 ps
     - 49.6 ps
   * - Wire capacitance
     - 36.91 pF
     - 39.89 pF (+8.1%)
   * - Static drop
     - 0.187%
     - 0.195%
   * - Cells added, resized, moved, removed (frozen check)
     -
     - 54, 11, 0, 0; 294 nets rerouted
   * - Banned instances
     - 11
     - 0 (``make banned-check``)
   * - Latency, bench
     - 12 cycles
     - 12 cycles

The ECO round's routing stopped after iteration 44 at first, still at the
16 violations that it had reached by iteration 4; it was stopped and run
again with its own limit of 12 iterations (commit ade65c4), which gave the
same 16, with 31 of 36,767 kept wires changed by the router.

Top sign-off
------------

``signoff run signoff/cng_top.toml --record`` (``-j 10``) on the top's
final database gave SIGNOFF FAIL: 24 checks passed, slack and electrical
failed, routing, DRC and LVS were open under their pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 014
     - Run 012
   * - slack
     - setup -108.9 ps at SS (25 endpoints, TNS -1.731 ns, the ToD's load
       path); hold +18.0 ps at FF
     - setup -66.7 ps (hub merge), hold -11.9 ps
   * - electrical
     - 60 pins over 0.32 ns at SS, 0.413 ns worst
     - 90 pins, 0.529 ns worst
   * - ir
     - passes: 1.69% on VDD (11.8 mV), 1.60% on VSS (11.2 mV)
     - 6.95% and 7.04%
   * - clocks
     - passes
     - passes
   * - routing (open)
     - 2 M3 spacing, 18 M6 and 5 V6 shorts, all on 7 repeater nets at the
       channel of partitions 2 and 3
     - 12 router violations
   * - LVS (open)
     - 1 short: VSS to three of those repeater nets
     - 137 shorts
   * - DRC (open)
     - 1 M6.AUX.3 at the same place; 20 V7.AUX.1 ('V7 must be inside M7
       and M8') from (130.69, 4.67) um, at the south end of the new grid's
       M7 to M8 vias, not yet read; the deck ran on 212 of 1,056 windows, a
       fifth of the die's 10 um windows, as it does on any die of more than
       36
     - 2 M6.AUX.3
   * - power, gatesim, bench, coverage, mutants, equivalence, crossings,
       grid, macros, placement, constraints
     - pass
     - pass

The setup and slew misses are one net: the ECO round's slew repair put
``load_slew13094`` (BUFx16f) on 56 loads of the ToD's ``load_q`` and timed
it on estimated wires, where OpenROAD read +21.3 ps; routed, its 64.9 fF
reach far loads with 0.41 ns of slew, and the ToD's upper adder misses by
108.9 ps. The stage does not time its own new nets after routing them. A
second round (extraction, repair, routing of the changed nets) is the fix.

Own checks
----------

``make signoff-checks`` on run 014's sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - fails: func setup -108.9 ps at SS (the same ToD path) and hold
       -2.0 ps at FF from the merge's output entries to ``fb_desc[28]``;
       shift passes (setup +3950.8 ps at SS, hold +7.7 ps at FF). Run 012
       read -198.7 and -11.7 ps
   * - SLVT share
     - passes: partition 1.0%, top 0.5%, whole block 0.9%
   * - partition utilization
     - passes: 53.7% at placement, 59.6% final
   * - latency
     - passes: 12 cycles on every port in 18 workload runs
   * - scan flush
     - passes at both levels
