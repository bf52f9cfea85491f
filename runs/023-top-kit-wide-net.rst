Run 023: the top of release 1.1 after the kit update built and signed
======================================================================

Run 023 carries run 022's build folder on: the partition, its kit ECO and
the top before the update stand as run 022 built them, and make rebuilt
only what changed. Commit 9c3c20f gives the top's kit rounds a step that
splits a wide net (``split_wide_nets`` in ``flow/cng_top/kit_steps.tcl``),
an input of the top's kit stage and of no other stage.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command, threads
     - What it built
   * - db75d38
     - ``make cng_port-eco-final``, 4
     - the partition's kit ECO again, since the kit update's files are
       made by date and the clone's files were newer than them: 142 cells
       added, as in run 022
   * - 9c3c20f
     - ``make cng_top-eco-final``, 14
     - the partition's views after the update, the top's kit loop (27
       minutes), fill and GDS
   * - db75d38
     - ``signoff run signoff/cng_port_eco.toml``, 14
     - the partition after the update, signed on the rebuilt GDS
   * - decdea5
     - ``signoff run --record signoff/cng_top_eco.toml``, 14
     - the top after the update, written to ``runs/signoff.csv``
       (commit 036ea58)
   * - 036ea58
     - ``make signoff-checks ECO=1``, 8
     - the own checks after the kit update

The wide net
------------

In run 022 the loop stopped in its third round on 35 loads of
``net1253``. Its driver ``place1253`` (BUFx24_ASAP7_75t_L) read 83 ps at
its output and its 170 loads, within 6.2 by 11.6 um at the hub's east
end, read from 84 ps beside the driver to 0.326 ns at the far end of the
tree, at SS. The wire tree, not the drive, set the slew, so no size
mends it: the size ladder names no BUFx24, and ``repair_design``
reported 32 slew violations and changed nothing.

``split_wide_nets`` takes each net with a load over the rounds' target of
0.304 ns (95% of the 0.32 ns limit), a placement buffer as its driver and
more than 48 loads. It halves the loads along the longer side of their
box until each group holds at most 48, and gives each group a
BUFx12f_ASAP7_75t_L at its centre, so the driver takes only the group
buffers. The split loads count as reached and go to no ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Check of the routed wires
   * - 1 (14 minutes)
     - banned cells swapped, slew, setup and hold repaired: 34 cells
       added, 50 added, resized or moved; 211 nets routed, 9 of 28,059
       kept wires moved (no wide net over the target at the round's start)
     - setup +37.0 ps, hold +10.0 ps, slew slack -6.0 ps on 35 loads of
       ``net1253``, 0 router violations: as in run 022
   * - 2 (12 minutes)
     - ``net1253`` split into 4 groups of 42 and 43 loads; one repeater
       sized up; 20 nets routed, 2 of 28,260 kept wires moved
     - setup +57.0 ps, hold +10.0 ps, slew slack +16.9 ps, 0 router
       violations: clean

Sign-off
--------

``signoff run signoff/cng_port_eco.toml`` on the rebuilt partition:
SIGNOFF PASS, 30 checks, record compared, with run 020's figures (setup
+15.7 ps, hold +6.9 ps, clock-pin slew 51.4 ps at TT, 142 cells added
and 12 resized, none moved).

``signoff run --record signoff/cng_top_eco.toml``: SIGNOFF PASS, 30
checks (antenna, rebuilt and faults not applicable; record written, not
compared). A first run on the same database, before the partition's
rebuilt GDS had been signed, failed the levels check alone and counted
no partition power; it is not recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_top_eco`` (release 1.1)
     - Release 1.0 (run 019)
     - Limit
   * - setup at SS
     - +62.1 ps (``tod_ns[10]_reg`` to ``u_port7/tod_ns[10]``)
     - +36.6 ps
     - 0
   * - hold at FF
     - +10.6 ps
     - +10.7 ps
     - 0
   * - worst slew at SS
     - 0.3031 ns (``repeater_1459/A``)
     - 0.3072 ns
     - 0.32 ns
   * - clock-pin slew at TT
     - 53.9 ps
     - 52.6 ps
     - 60 ps
   * - port-register skew at SS, core_clk
     - 16.7 ps
     -
     - 47.1 ps
   * - static drop, VDD (estimate)
     - 1.619%
     - 1.62%
     - 2.0%
   * - router violations, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - cells of the kit ECO
     - 38 added, 17 resized, none moved or removed
     - 45 added, 12 resized
     -
   * - wire length
     - 431,763 um
     - 423,685 um
     -
   * - cell area
     - 4,967.5 um2
     - 4,940.1 um2
     -
   * - power (estimate)
     - 183.5 mW
     - 183.0 mW
     -
   * - mutants caught
     - 28 of 30 (survivors 8 and 14), control 20 of 20
     -
     - 26, 14

DRC passed on the deck's 212 sampled windows of 1,056. The frozen check
passed on ports, logic, outline, pins, pin order and placement.

The own checks after the kit update (``make signoff-checks ECO=1``) pass:
flat timing (func: setup +15.7 ps at SS, hold +3.6 ps at FF; shift: hold
+9.4 ps at FF), SLVT share 1.0% over the whole block, the partition's
utilization 54.2% at placement and 60.7% final, the latency of 12 cycles
on every port in 18 workload runs, the top's scan flush, the four-state
run and no banned cell at either level.

Slew inside the partitions
--------------------------

The top is timed by the partition's Liberty view, whose input pins carry
no slew limit, and the flat timing check reports slack alone. A probe
(not in the flow) read the flat block in OpenSTA the way the flat timing
check does, with both levels' sign-off netlists and SPEF at SS, and
reported the slew violators of the whole block:

* after the kit update (``cng_port_eco`` under ``cng_top_eco``): one pin,
  ``u_port5/hold3287/A`` at 0.3232 ns against 0.32 ns, the first cell
  behind ``u_port5/fb_credit``, which the top drives at 0.3232 ns;
* before it (``cng_port`` under ``cng_top``, the top's netlist and SPEF
  written again by ``signoff run --only parasitics`` in a folder of its
  own): two pins, ``u_port0/port_buffer_2202418/A`` at 0.3466 ns and
  ``u_port1/port_buffer_2202418/A`` at 0.3462 ns, the port buffers
  behind ``tod_ns[11]``, which the top drives at 0.346 ns.

Neither sign-off sees these pins, and no check of the project reads slew
flat. They stand as open misses.

Not run
-------

* ``make signoff`` as one command at one commit, ``--release`` at the
  top's levels, the top's metal-only ECO trial and ``make handoff``.
