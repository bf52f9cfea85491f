Run 006: partition with port buffers and tighter clock leaves
=============================================================

``make cng_port-final cng_port-abstract THREADS=8`` at commit bc6fc12
(28 minutes from the clock tree to the views), then ``signoff run
signoff/cng_port.toml -j 6 --record`` in a clean clone of commit 65536e0
(21 minutes). It ended ``SIGNOFF FAIL``: 21 checks passed, and gatesim, ir,
slack, clocks and electrical failed.

The flow changes of bc6fc12 answered run 005's misses as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
     - Limit
   * - worst clock-pin slew at TT
     - 239.6 ps (187 pins)
     - 82.9 ps (27 pins)
     - 60 ps
   * - ports meeting a register or logic
     - 45
     - 0
     - 0
   * - data pins over the SS slew limit
     - 5 (358 ps)
     - 2 (420 ps)
     - 320 ps
   * - hold at FF
     - -5.4 ps (11 endpoints)
     - -1.3 ps (1 endpoint)
     - 0
   * - setup at SS
     - +27.0 ps
     - +24.2 ps
     - 0
   * - port-register skew at SS
     - 33.2 ps
     - 62.9 ps (8 of 414)
     - 47.1 ps
   * - static drop
     - 0.509%
     - 0.509%
     - 0.5%
   * - utilization
     - 61.2%
     - 61.7%
     - 54% at placement

The tighter leaves (10 sinks within 15 um) cut the slew but spread the
arrivals: the core-reset flop and seven other port registers now sit up to
63 ps from the mean at SS. The two slow data pins are the outputs
``fwd_desc[35]`` and ``fwd_telem[23]``, each driven by an INVx1 about 95 um
from the east edge. An inverter counts as the port's buffer, so the new
port-buffer step left them alone, and repair did not split the wire.

Gatesim failed from every random start on the feedback FIFO's assertion
in the hub, which fires before the hub's reset arrives. The testbench now
turns the design's assertions on only once the reset has reached the hub
(commit ec9759f), so the next run is expected to pass it. It was not run
again here.

The clock tree took 1,637 hold cells and global routing 399 more at the
10 ps margin. Power on the workload was 22.7 mW, 18.2 mW of it in the three
SRAMs at the kit's typical-only figures, so power is an estimate. The open
items are listed in ``signoff/pending``.
