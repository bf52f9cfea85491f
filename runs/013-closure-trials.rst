Run 013: closure trials ahead of the rebuild
============================================

Trials of each closure change on the databases of runs 009 to 012, judged
at the stage that each change affects, before both levels were built again
by ``make`` (run 014). Every trial ran in a build folder of its own with
the committed stage scripts of the commit named.

ECO stage on a routed database
------------------------------

The ECO stage of run 012 took every signal wire off and routed the top
again in full: over four hours, and still 160 violations after 32
iterations. The new stage (``flow/eco.tcl``, ``flow/eco_round.tcl`` and
each level's ``eco.tcl``) keeps every unchanged cell in place (they are
locked around legalization), takes the wires off only the nets whose pins
changed or whose cells, or their neighbours in the row, were added,
resized or moved, and ends the global router's incremental run, so that
only those nets get new guides. ``flow/reroute.tcl`` then runs the detailed
router in a session of its own and counts the kept wires that it changed.

It was tried on run 009's routed partition (4 threads, commit 13e2269):

.. list-table::
   :header-rows: 1

   * - Hold margin of the round
     - Cells added or resized
     - Nets routed again
     - Violations after iteration 0
     - Result
   * - 15 ps (the flow's margin then)
     - 959 (953 hold buffers)
     - 1,895
     - 960
     - stopped in iteration 2 by DRT-1231 on
       ``u_output_stage.s9_peak_depth[6]_reg/SE``, a neighbour's pin
   * - 6 ps
     - 22 (16 hold buffers), with 23 neighbours
     - 100
     - 372
     - 0 violations after iteration 3; 6 of 33,974 kept wires changed by
       the router; 21 minutes, 7 of them pin access

The router's first two iterations still visit the whole block, so a round
costs about as much as two full iterations whatever its size. Two fixes
followed: the nets of a changed cell's neighbours in its row lose their
wires as well, and ``flow/reroute.sh`` releases the net of any pin that the
router still finds no access point to and starts again (three times at
most). The hold margin of the ECO round is 6 ps at the partition, enough
for flat timing, and the flow's own margin before routing went from 15 to
8 ps, since the round repairs hold on extracted wires.

Top at global route
-------------------

The top was placed and globally routed with the partition views of run 009
(commit 13e2269, 4 threads), with the merge's full-flag copies, the
planned repeaters, the hold margin of 25 ps and the new power grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Trial
   * - Setup after global route and repair, SS
     - +8.8 ps
     - +28.1 ps
   * - Hold after global route and repair, FF
     - met
     - +4.6 ps (one endpoint, ``u_port5`` into a FIFO), the rest above
       22 ps
   * - Global routing overflow
     - left after 10 rounds
     - 0
   * - Repeaters
     - placement buffers
     - 1,339 on 761 chains
   * - Wire length
     - 452,015 um (routed)
     - 497,059 um (global)

Partition clock tree
--------------------

The partition's designed tree (``flow/cng_port/clock.tcl``) was compared
with the stock tree at the clock tree stage, on run 009's placement, with
an OpenSTA script that loads one corner and takes sign-off's definitions
(5,728 registers, 414 of them port registers).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock
     - Designed
   * - Insertion mean at SS
     - 342.6 ps
     - 257.2 ps
   * - Port registers, worst distance from the mean at SS
     - 60.5 ps
     - 26.2 ps
   * - Worst clock-pin slew at TT, estimated
     - 35.8 ps
     - 42.7 ps
   * - Hold cells added at the stage
     - 2,645
     - 2,464
   * - Setup after the stage's repair
     - +5.2 ps
     - -0.2 ps

Run 009's final partition carries 2,972 hold cells (not 997, the count
that the stage's log gives). Timed through each one: 1,834 guard paths
between registers under different clock gates, 849 scan shift paths, 289
input ports with a minimum input delay of 0, none an SRAM input. The
designed tree narrows the first cause; the face-edge and ring inputs now
arrive no earlier than 15 ps, the earliest that a hub register can deliver
at FF after the hub's spread; the scan paths are left as they are.

Kit update's ECO
----------------

``flow/kit_eco.tcl`` was run on run 009's signed partition with the kit
update's outputs (``make kit-update``).
``make kit-update`` read the 45 Liberty files that the flow loads: 14
AOI and OAI patterns of six to nine inputs in three flavours (42 cells,
none of them used, since the flow already bars every ``xp`` cell) and
``BUFx2_ASAP7_75t_SL`` as the smallest-drive SLVT buffer (2.155 kohm at
SS, by the slope of its delay over load). M2 to M6 gained 8% of unit
capacitance in the layer RC and in the extraction rules; the signed
partition's total net capacitance rose by a factor of 1.0800 when extracted
with the new rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Banned instances
     - 8 ``BUFx2_ASAP7_75t_SL``, swapped in place for ``BUFx2_ASAP7_75t_L``
   * - Setup at SS, OpenROAD on the ECO's own extraction
     - +17.6 ps before repair; +16.8 ps after (6 long-wire buffers, 2
       endpoints repaired)
   * - Cells added
     - 32 (16 hold buffers among them)
   * - Nets routed again
     - 192, with 0 violations after iteration 3; 6 of 33,892 kept wires
       changed by the router
   * - Cells of the signed database moved
     - 1 in the first trial, a port buffer that repair had sized up from
       BUFx2 to BUFx3 beside a tap cell; none once such a cell keeps its
       old size (``eco_fit_resized``)

Sizing with ``-match_cell_footprint`` still took two buffers to a larger
drive, since the kit's Liberty gives every buffer one footprint, hence the
check of each resized cell against its neighbours.
