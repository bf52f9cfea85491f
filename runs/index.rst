Runs
====

One row per run that reached a stage. Slack is setup at SS (0.63 V, 100 C)
with 5% OCV and 28 ps of uncertainty after the stage named: with ideal
clocks and estimated wire parasitics up to placement, propagated clocks and
estimated parasitics at the clock tree and global route, and sign-off's
extracted parasitics where the stage is sign-off. Hold is the worst at FF.
Overflow is global routing's, DRC the detailed router's count. Area is the
standard-cell area without the macros. Every figure that rests on the
SRAM's typical-only Liberty is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - 2225dc9
     - ``cng_port``
     - synthesis at 8, 16 and 32 profiles
     -
     -
     - not run
     - not routed
     - not routed
     -
     - 001-profile-count
   * - 002
     - 69233fc
     - ``cng_port``
     - detailed placement
     - +20.2
     - 0
     - not run
     - not routed
     - not routed
     - 4,420
     - 002-first-placement
   * - 003
     - 0ab150f
     - ``cng_top``
     - detailed placement
     - +137.3
     - 0
     - not run
     - not routed
     - not routed
     - 4,308
     - 003-top-placement
   * - 004
     - 632dcfe
     - ``cng_port``
     - global route
     - +19.5
     - 0
     - +4.7
     - 0 (251 at the first attempt)
     - not routed
     -
     - 004-partition-clock-tree
   * - 005
     - 1bb0253
     - ``cng_port``
     - sign-off, FAIL
     - +27.0
     - 0
     - -5.4
     - 0
     - 0
     - 5,027
     - 005-partition-first-signoff
   * - 006
     - bc6fc12
     - ``cng_port``
     - sign-off, FAIL
     - +24.2
     - 0
     - -1.3
     - 0
     - 0
     - 5,075
     - 006-partition-second-signoff
   * - 007
     - 6dbd110
     - ``cng_port``
     - sign-off, OPEN
     - +24.2
     - 0
     - -1.3
     - 0
     - 0
     - 5,075
     - 007-partition-signoff-open
   * - 008
     - 3c138fd
     - ``cng_top``
     - clock tree (global route stopped, not converged)
     - -215.0
     - -6,562
     - +5.9
     - not converged
     - not routed
     -
     - 008-top-clock-tree
   * - 009
     - dc024e0
     - ``cng_port``
     - sign-off, OPEN (port-register skew)
     - +16.3
     - 0
     - +5.2
     - 0
     - 0
     - 5,027
     - 009-partition-gate-ordered-scan
   * - 010
     - b1393c4
     - ``cng_top``
     - detailed route, iteration 48 of 64 (12 to 23 violations, not finished)
     - -8.8 (global route)
     - -27.4
     - -5.8 (global route)
     - 4,236 (M6 4,114), bounded to 10 rounds
     - 12 to 23 (in progress)
     -
     - 010-top-routing
   * - 011
     - 61bd897
     - ``cng_top``
     - detailed route ended after iteration 44; ECO stage rerouting, stopped
     - -66.7 (OpenROAD, extracted, ahead of the ECO)
     - -533.3
     - -15.7 (same)
     - as run 010
     - 12 after iteration 44; ECO routing 28,709 after iteration 0, 213 after iteration 11 (stopped)
     -
     - 011-top-eco
   * - 012
     - 438611f
     - ``cng_top``
     - sign-off of run 011's detailed route (24 nets renamed), both modes: OPEN; ECO stage rerouting in full, stopped
     - -66.7 (sign-off)
     - -531.4
     - -11.9 (sign-off)
     - as run 010
     - 12 (router), 2 deck markers in 212 of 1,056 windows, 137 trace shorts; ECO routing 60,107 after iteration 0, 160 after iteration 32 (stopped)
     - 4,834 (top's own cells)
     - 012-top-first-signoff
   * - 012
     - 438611f
     - ``cng_port``
     - sign-off of run 009's layout again, signoff 1.6d: OPEN (port-register skew)
     - +16.3 (sign-off)
     - 0.0
     - +5.2 (sign-off)
     - as run 009
     - 0
     - 5,027
     - 012-top-first-signoff
   * - 013
     - 13e2269
     - ``cng_top``
     - trials: global route on run 009's partition views (repeaters, full-flag copies, new grid)
     - +28.1 (global route)
     - 0.0
     - +4.6 (global route)
     - 0
     - not routed
     -
     - 013-closure-trials
   * - 013
     - 13e2269
     - ``cng_port``
     - trials: ECO round on run 009's routed partition; kit update's ECO on run 009's final partition
     - +16.8 (ECO, OpenROAD on the kit's extraction)
     - 0.0
     -
     - as run 009
     - 0 (both ECO routes)
     -
     - 013-closure-trials
   * - 014
     - 379b96d
     - ``cng_port``
     - rebuilt by make to GDS with its ECO round, sign-off in full
     - +28.9 (sign-off)
     - 0.0
     - +0.8 (sign-off)
     - 0
     - 0
     - 4,872
     - 014-closure-rebuild
   * - 014
     - 379b96d, ade65c4
     - ``cng_port``
     - kit update's ECO on run 014's signed partition, sign-off in full
     - +11.7 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - as above
     - 0
     - 4,878
     - 014-closure-rebuild
   * - 014
     - 379b96d, ade65c4
     - ``cng_top``
     - rebuilt by make to GDS with its ECO round (routing limit of ade65c4), sign-off in full: FAIL (setup, slew; routing, LVS, DRC pending)
     - -108.9 (sign-off)
     - -1,731
     - +18.0 (sign-off)
     - 511 (global route)
     - 16 (router, after the ECO round)
     -
     - 014-closure-rebuild
   * - 015
     - 36732a1
     - ``cng_top``
     - trials a and b: unequal channels, then no repeater between pairs, to global route
     - +15.1, +42.2 (global route)
     - 0.0
     - +24.6, +10.1
     - 437, 180
     - not routed
     -
     - 015-top-channels
   * - 015
     - 36732a1, ca8cc55
     - ``cng_top``
     - trial c to GDS with the ECO round's straight guides; sign-off stopped after 25 checks: FAIL (electrical, clocks)
     - +4.5 (sign-off)
     - 0.0
     - +10.1 (sign-off)
     - 181 (global route)
     - 0 (router, after the ECO round)
     -
     - 015-top-channels
   * - 015
     - ca8cc55
     - ``cng_top``
     - trial d to GDS with the ECO round's fence, tie and clock-leaf fixes, sign-off in full: FAIL (hold on 2 endpoints, slew on 2 pins)
     - +37.5 (sign-off)
     - 0.0
     - -8.4 (sign-off)
     - 181 (global route)
     - 0 (router, after the ECO round)
     -
     - 015-top-channels
   * - 016
     - 2ca2dc4
     - ``cng_top``
     - run 015 trial d's first ECO round, then the second round on its extraction, to GDS; sign-off in full: PASS
     - +37.6 (sign-off)
     - 0.0
     - +10.5 (sign-off)
     - 181 (global route, run 015)
     - 0 (router, after the second round)
     - 4,953
     - 016-top-second-round
   * - 016
     - c507d20
     - ``cng_top_eco``
     - the kit update's ECO of run 016's top in two rounds, to GDS; sign-off in full: PASS, withdrawn in run 017 (the top it started from was balanced to partition views without wires)
     - +30.1 (sign-off)
     - 0.0
     - +10.3 (sign-off)
     - not run (ECO)
     - 0 (router, after the second round)
     - 4,956
     - 016-top-second-round
   * - 017
     - c1a8d57
     - ``cng_port``
     - clean checkout, ``make signoff`` with ``THREADS=10``: byte for byte run 014's partition, sign-off in full: PASS
     - +28.9 (sign-off)
     - 0.0
     - +0.8 (sign-off)
     - as run 014
     - 0 (router)
     - as run 014
     - 017-partition-views
   * - 017
     - ebbc77c
     - ``cng_top``
     - rebuilt from its floorplan on the partition's views with their wires, to GDS; sign-off in full: FAIL on one slew pin (0.438 ns, ``repeater_1639/A``), not recorded
     - +38.4 (second ECO round)
     - 0.0
     - +10.0 (second ECO round)
     - 185 (global route)
     - 0 (router, after the second round)
     -
     - 017-partition-views
   * - 017
     - dfe3292
     - ``cng_top``
     - the second ECO round again with the size-up ladder from BUFx2, to GDS; sign-off in full: SIGNOFF PASS
     - +40.8 (sign-off)
     - 0.0
     - +9.9 (sign-off)
     - 185 (global route)
     - 0 (router, after the second round)
     - 4,935
     - 017-partition-views
   * - 018
     - c1a8d57 to 82f20b5
     - ``cng_port``
     - clean checkout, ``make signoff``: byte for byte run 014's partition; sign-off in full: SIGNOFF PASS (29 checks, the lock compared), and with ``--release``: SIGNOFF PASS
     - +28.9 (sign-off)
     - 0.0
     - +0.8 (sign-off)
     - as run 014
     - 0 (router)
     - 4,872
     - 018-clean-checkout
   * - 018
     - c1a8d57 to 82f20b5
     - ``cng_top``
     - clean checkout, ``make signoff``: byte for byte run 017's signed top; sign-off in full: SIGNOFF PASS (30 checks), and with ``--release``: SIGNOFF PASS
     - +40.8 (sign-off)
     - 0.0
     - +9.9 (sign-off)
     - 185 (global route)
     - 0 (router)
     - 4,935
     - 018-clean-checkout
   * - 018
     - 82f20b5
     - ``cng_port_eco``
     - clean checkout, ``make signoff``: byte for byte run 014's kit ECO; sign-off in full: SIGNOFF PASS (30 checks)
     - +11.7 (sign-off)
     - 0.0
     - +5.3 (sign-off)
     - as run 014
     - 0 (router)
     - 4,878
     - 018-clean-checkout
   * - 018
     - 82f20b5
     - ``cng_top_eco``
     - clean checkout, ``make signoff``: the kit update's ECO, first built on run 017's top, two rounds, to GDS; sign-off in full: SIGNOFF FAIL, one slew pin 0.3224 ns at SS (``repeater_1491/A``), and two record checks since mended; again with ``--record`` at a1a8889: SIGNOFF OPEN
     - +36.6 (sign-off)
     - 0.0
     - +10.7 (sign-off)
     - 185 (global route, run 017)
     - 0 (router, after the second round)
     - 4,940
     - 018-clean-checkout
   * - 019
     - fe2129e
     - ``cng_port``, ``cng_port_eco``, ``cng_top``
     - ``make signoff`` in run 018's clone: run 018's databases, unchanged; sign-off in full: SIGNOFF PASS at each (29, 30 and 30 checks), the lock compared
     - +28.9, +11.7, +40.8 (sign-off)
     - 0.0
     - +0.8, +5.3, +9.9 (sign-off)
     - as runs 014 and 017
     - 0 (router)
     - 4,872, 4,878, 4,935
     - 019-release
   * - 019
     - fe2129e
     - ``cng_top_eco``
     - the kit ECO's third round on run 018's second round (one segment split, 4 nets routed again), slew read after its routing, to GDS; sign-off in full: SIGNOFF PASS (31 checks), and with ``--release``: SIGNOFF PASS; ``--record`` before them failed only on the stale pending row
     - +36.6 (sign-off)
     - 0.0
     - +10.7 (sign-off)
     - 185 (global route, run 017)
     - 0 (router, after the third round)
     - 4,940
     - 019-release
   * - 020
     - d93f0f0
     - ``cng_port``
     - rebuilt with 24 spare clusters, outline and pins by value, ECO hold margin 10 ps, to GDS; sign-off with ``--record``: SIGNOFF PASS (29 checks); the first build, at a margin of 6 ps, failed sign-off on hold (-0.12 ps at FF)
     - +16.1 (sign-off)
     - 0.0
     - +1.5 (sign-off)
     - not read
     - 0 (router)
     - 4,963
     - 020-spares-rebuild
   * - 020
     - bc28e4e
     - ``cng_port_eco``
     - the kit update on the partition with spares (setup repair without rebuffering, hold to 8 ps, 142 cells added), to GDS; sign-off with ``--record``: SIGNOFF PASS (29 checks)
     - +15.7 (sign-off)
     - 0.0
     - +6.9 (sign-off)
     - reported, left to the router
     - 0 (router)
     - 4,977
     - 020-spares-rebuild
   * - 020
     - d93f0f0
     - ``cng_top``
     - rebuilt with 20 hub clusters through its second ECO round to GDS; sign-off stopped after 35 minutes: setup -30.0 ps at SS and one LVS short of two repeater nets, every other check run passing
     - -30.0 (sign-off)
     - -30.0
     - not read
     - 195 (global route)
     - 8 (router)
     - not read
     - 020-spares-rebuild
   * - 020
     - 4777b32
     - ``cng_port_meco``
     - trial metal-only ECO on ``cng_port_eco``: 7 spares, 20 pins moved, 15 nets routed again; sign-off in its own folder with ``--record``: SIGNOFF PASS (30 checks, the planted wrong spare connection failing equivalence); not released
     - +15.7 (sign-off)
     - 0.0
     - +6.9 (sign-off)
     - not run
     - 0 (router)
     - 4,977
     - 020-spares-rebuild
   * - 021
     - 64d5d82
     - ``cng_port``, ``cng_top``
     - RTL coverage only (sign-off's coverage check), before and after the ring node's exclusion was removed
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not run
     - 021-ring-node-coverage
   * - 022
     - 8b354a1, ff88721
     - ``cng_port``, ``cng_port_eco``, ``cng_top``
     - from an empty build folder: both partition levels signed as in run 020 (SIGNOFF PASS, 30 checks each); the top's closing loop clean after one round with guides of their own for the released nets; ``cng_top`` signed with ``--record``: SIGNOFF PASS, 30 checks; own checks before the kit update pass
     - +26.3 (sign-off)
     - 0.0
     - +10.6 (sign-off)
     - 195 (global route)
     - 0 (router)
     - 4,963
     - 022-top-closing-guides
   * - 022
     - ff88721
     - ``cng_top_eco``
     - the top's kit ECO stopped in its third round: 35 loads of ``place1253`` (BUFx24, 170 loads) at up to 0.326 ns at SS against 0.32 ns, which no round repairs; not built or signed
     - +37.0 (loop check)
     - not read
     - +10.0 (loop check)
     - not run
     - 0 (router)
     - not read
     - 022-top-closing-guides
   * - 023
     - 9c3c20f, decdea5
     - ``cng_top_eco``
     - the top's kit loop clean after two rounds with ``place1253``'s 170 loads split into four groups; signed with ``--record``: SIGNOFF PASS, 30 checks; ``cng_port_eco`` signed again on its rebuilt GDS; own checks after the kit update pass; a probe of flat slew finds one partition pin over the limit
     - +62.1 (sign-off)
     - 0.0
     - +10.6 (sign-off)
     - not run
     - 0 (router)
     - 4,967
     - 023-top-kit-wide-net
