Run 005: first sign-off of the routed partition
===============================================

``make cng_port-final`` at commit 632dcfe (the route split out at 383cc2c,
same result), then ``signoff run signoff/cng_port.toml -j 6`` on the
working tree of commit 1bb0253 (bench of c3c4c4c). The run took 19 minutes
and ended ``SIGNOFF FAIL``: 22 checks passed, and gatesim, ir, slack, clocks,
electrical and record failed.

Detailed routing ended with no violations after 22 minutes on 8 threads.
DRC, LVS (metal and vias traced to the cells' pins, since the kit has no LVS
deck), routing, placement, grid, macros, equivalence, the RTL comparison,
crossings, structure, coverage (100% of lines and branches) and mutants
(29 of 30, 19 of 20) passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - clocks: clock-pin slew at TT
     - 239.6 ps, 187 of 5,844 pins over
     - 60 ps
     - leaf nets of 20 sinks over up to 40 um of M2 and M3
   * - electrical: port buffers
     - 45 ports meet a register or logic
     - a buffer or inverter at each port
     - repair put buffers on some ports only
   * - electrical: slew at SS
     - 358 ps at ``_29059_/Y``, 5 pins over
     - 320 ps
     - no slew margin in repair on estimated parasitics
   * - slack: hold at FF
     - -5.4 ps, 11 endpoints
     - 0
     - 5 ps margin on estimated parasitics
   * - slack: hold at TT
     - -0.9 ps, 2 scan endpoints
     - 0
     - as above
   * - ir: static drop
     - 0.509% (3.57 mV) at the peak SRAM
     - 0.5%
     - each SRAM is fed by one or two M5 straps from the M6 pins
   * - gatesim: every run from random starts
     - 0 of 22
     - every run passes
     - an assertion in the hub's feedback FIFO fires in the first cycle,
       before the reset synchronizer has been reset
   * - record
     - no row in runs/signoff.csv
     -
     - the run was not made with ``--record``

Setup was met at every corner (+27.0 ps at SS) and the shift mode's hold
matched the functional one. Power on the workload was 22.4 mW, of which
18.2 mW are the three SRAMs at the kit's typical-only figures, so power is
an estimate. Utilization came to 61.2% after the clock tree, hold cells and
port buffers, against 54% at placement.

The fixes went into commit bc6fc12 (leaf clusters of 10 sinks within
15 um, a buffer on every bare port before the tree, repair with 15 ps of
slew margin and 10 ps of hold margin). The drop and the random-start
assertion are not fixed by it.
