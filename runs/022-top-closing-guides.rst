Run 022: the top of release 1.1 closed and signed; its kit ECO stops
===================================================================

Run 022 builds release 1.1 from an empty build folder (``build/`` a link
to a cache folder) in a clone that started at commit 8b354a1, where
``make signoff`` had stopped at the top's closing loop (``close0``: setup
-34.5 ps and 8 router violations; ``close1``: 6 violations). Commit
ff88721 gives each net released at a router violation guides of its own
(``flow/release_drc.tcl``), an input of the closing loop and of the kit
update's loop and of no earlier stage, so the databases before the loop
are those that 8b354a1 builds.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command, threads
     - What it built
   * - 8b354a1
     - ``make cng_port-final cng_port-abstract``, 12
     - the partition from RTL to GDS and its views (49 minutes)
   * - 8b354a1
     - ``signoff run signoff/cng_port.toml``, ``make cng_port-eco-final``,
       ``signoff run signoff/cng_port_eco.toml``, 4
     - the partition's sign-off, kit ECO and its sign-off
   * - 8b354a1
     - ``make build/cng_top/eco2.odb``, 10
     - the top from RTL through its second ECO round (about 2 hours)
   * - ff88721
     - ``make cng_top-final``, 14
     - the closing loop, fill and GDS
   * - ff88721
     - ``signoff run --record signoff/cng_top.toml``, 9
     - the top's sign-off, written to ``runs/signoff.csv`` (commit e69df6f)
   * - ff88721
     - ``make cng_top-eco-final``, 6
     - the top's kit ECO, which stopped in its third round (below)
   * - ff88721
     - ``make signoff-checks``, 8
     - the own checks before the kit update

The partition
-------------

Both partition levels signed as in run 020, with the same figures:
``cng_port`` SIGNOFF PASS, 30 checks, setup +16.1 ps at SS, hold +1.5 ps
at FF, wire length 202,993 um; ``cng_port_eco`` SIGNOFF PASS, 30 checks,
setup +15.7 ps, hold +6.9 ps, wire length 203,116 um. Both compared the
record within 2%. The mutant check caught 29 of 30 and 19 of 20 in
control logic; the survivors are 29 and 90 in ``rtl/cng_port_regs.sv``
line 119, which the high-word proof answers (README, weak points).

The top up to its closing loop
------------------------------

Every stage gave run 020's figures: setup +170.7 ps at placement, +50.2
ps after the clock tree, +37.9 ps after global route, +40.5 ps after the
first ECO round and +21.5 ps after the second (hold +9.9 to +10.0 ps at
FF); global routing's overflow 195 (M6 140); 23 violations after the
detailed route. The first ECO round's routing stopped once on DRT-1231 at
``u_hub.u_merge.gen_port[1].u_fifo.entry[601]_reg/SE`` (``net4224``), the
pin of run 020, and ``flow/reroute.sh`` routed it on its second start.
The second round's routing ended with 8 violations, all on
``repeater_522_net`` (6) and ``repeater_1577_net`` (2) with ``VDD`` and
``VSS``.

The closing loop
----------------

Before routing, ``guide_released_nets`` was run on a copy of the first
detailed route's database with its 23 violations: all 16 released nets
took guides of their own. ``repeater_522_net`` (driver at 194.5, 380.0 um
in the channel between partitions 0 and 1, load ``wire4781`` at 236.4,
367.9 um in the strip east of partition 1, whose east edge is 235.7 um)
runs along its driver's gcell row on M2, M4 and M6 and down the strip on
M3, M5 and M7; ``repeater_1577_net`` (driver at 203.6, 216.1 um in the
hub, load ``u_port3/scan_in[2]`` on M5 at partition 3's north edge,
278.7 um) runs up M7 at its driver's x across partition 3 and along the
gcell row above the edge to the pin, with a guide on M5 from the pin to
that row. These are the guides that routed with 0 violations on a copy
in run 020.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Check of the routed wires
   * - start (second round's routing)
     -
     - setup -34.5 ps, hold +10.0 ps, slew slack +13.8 ps, 8 router
       violations
   * - 1 (11 minutes at 14 threads)
     - setup repair: 2 cells resized; both nets released and guided anew;
       6 nets routed, 7 of 28,234 kept wires moved by the router
     - setup +21.8 ps, hold +10.0 ps, slew slack +13.8 ps, 0 router
       violations: clean

Sign-off of the top
-------------------

``signoff run --record signoff/cng_top.toml`` on ``final.odb``: SIGNOFF
PASS, 30 checks (record not compared, being written; antenna, rebuilt
and faults not applicable).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_top`` (release 1.1)
     - Release 1.0 (run 019)
     - Limit
   * - setup at SS
     - +26.3 ps
     - +40.8 ps
     - 0
   * - hold at FF
     - +10.6 ps
     - +9.9 ps
     - 0
   * - worst slew at SS
     - 0.3062 ns (``repeater_601/A``)
     - 0.304 ns
     - 0.32 ns
   * - clock-pin slew at TT
     - 51.6 ps
     - 49.9 ps
     - 60 ps
   * - static drop, VDD
     - 1.615%
     - 1.61%
     - 2.0%
   * - router violations, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - wire length
     - 431,936 um
     - 424,232 um
     -
   * - cell area
     - 4,962.8 um2
     - 4,935.2 um2
     -
   * - power (estimate)
     - 183.0 mW
     - 182.5 mW
     -
   * - mutants caught
     - 28 of 30 (survivors 8 and 14), control 20 of 20
     -
     - 26, 14

DRC passed on the deck's 212 sampled windows of 1,056. The frozen check
passed on outline, pins and pin order against the pins-and-outline file.

The own checks before the kit update (``make signoff-checks``): flat
timing passes (func: setup +16.1 ps at SS, hold +1.5 ps at FF; shift:
hold +4.9 ps at FF), SLVT share 1.0% over the whole block, the
partition's utilization 54.2% at placement, the latency of 12 cycles on
every port in 18 workload runs, the top's scan flush and the four-state
run.

The top's kit ECO
-----------------

The kit update's loop (``flow/cng_top/kit_loop.sh``) stopped in its third
round and built no database:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Check of the routed wires
   * - 1 (20 minutes at 6 threads)
     - banned cells swapped, slew, setup and hold repaired: 34 cells
       added, 50 added, resized or moved; 211 nets routed, 9 of 28,059
       kept wires moved
     - setup +37.0 ps, hold +10.0 ps, slew slack -6.0 ps on 35 pins, 0
       router violations
   * - 2 (20 minutes)
     - ``repair_design``: 1 cell changed, 4 nets routed
     - the same 35 pins, slew slack -6.0 ps
   * - 3
     - nothing to change: the stage fails
     -

All 35 pins are loads of ``net1253``, driven by ``place1253``
(BUFx24_ASAP7_75t_L at 232.0, 216.5 um), which takes the merge's
``out_read_slot_q`` to 170 pins (88 OA21x2, 82 NAND2x1) within 6 by 12 um
at the hub's east end; the worst read 0.326 ns at SS. The round's size
step names it on no step of its ladder (BUFx2 to BUFx12f) and leaves it,
and ``repair_design``, which buffers on its own estimate of the wires,
did not split the net. The level is therefore not built or signed, and
``make signoff`` fails at ``cng_top-eco-final``; the miss stands in
``signoff/pending``.

Not run
-------

* ``signoff run`` of ``cng_top_eco``, the own checks after the kit update,
  ``--release`` at the top's levels, the top's metal-only ECO trial and
  ``make handoff``.
* ``make signoff`` as one command at one commit: its steps ran here one
  by one, in the order that ``scripts/signoff_lanes.sh`` gives them.
