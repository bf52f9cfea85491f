Runs
====

One row per run that reached a stage. Slack is setup at SS (0.63 V, 100 C)
with 5% OCV, 28 ps of uncertainty, ideal clocks and estimated wire
parasitics, after the stage named. Hold, overflow and DRC are not measured
before routing. Area is the placed standard-cell area without the macros.
Every figure that rests on the SRAM's typical-only Liberty is an estimate.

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
