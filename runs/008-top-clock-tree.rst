Run 008: top placement on the routed partition, clock tree and first global route
=================================================================================

The top was placed by ``make cng_top-place THREADS=8`` at commit 26a53cf
with the views of run 006's routed partition (slow, typical and fast
Liberty, each written in a session of its own, and the abstract LEF). The
clock tree and global routing stages were then run directly on that
placement, twice: at commit 6dbd110 and with the changes of commit 3c138fd.
Neither attempt reached detailed routing, so the top has no routed
database, no GDS and no full sign-off run yet.

Placement: die 239.868 x 432.0 um (1.80), core 239.760 x 431.460 um, eight
partitions of 231.822 x 44.280 um, ten channels of 4.78 um and side
channels of 4.02 um; WNS +31.0 ps at SS with ideal clocks and estimated
wires, partitions by their views.

The designed tree (``flow/cng_top/clock.tcl``) puts every partition's clock
pin at the same depth and wire length and balances the hub to the
partitions' mean register latency::

    core_clk slow  partition pins 207.4 to 207.6 ps, own tree 187.7 ps
                   hub 7871 registers, mean 405.7 ps (395.3 to 429.6)
                   partitions' registers after the hub's by -10.5 ps
    core_clk fast  partitions' registers after the hub's by 6.2 ps

.. list-table::
   :header-rows: 1

   * - Figure (clock tree stage)
     - 6dbd110
     - 3c138fd
   * - WNS at SS before repair
     - -179.2 ps
     - -5.7 ps
   * - port buffers, and how many went into the hub fence
     - 2,426, 2,382
     - 2,426, 0
   * - hold cells at a 10 ps margin
     - 5,433
     - 6,162
   * - legalization after hold repair (HPWL)
     - +32%
     - +73%, cells moved up to 91 um
   * - WNS / hold at the end of the stage
     - -203.3 ps / met
     - -215.0 ps / +5.9 ps at FF
   * - global route
     - stopped after 7 overflow iterations
     - stopped after 11 overflow iterations (30 minutes)

At 6dbd110 the port buffers stood far from their ports and the fence step
pulled most of them into the hub band (``deq_valid_7``: 188 ps at the port
and 104 ps of wire to the partition's pin). Commit 3c138fd places each at
its port and keeps it out of the fence, which took the stage's WNS before
repair from -179 to -6 ps. The global router also took M7 over each
hardened block as blocked (overflow of about 196,000 in a trial); with one
more layer, fully derated, M7 opens (993,304 tracks after derating).

What remains is hold repair. About two thirds of the 6,162 hold cells sit
on the hub's scan inputs, and legalizing them in the hub's fenced band
moves the logic far enough to lose over 200 ps of setup (the worst paths
now run through the feedback FIFOs' counters). The next attempt needs a
smaller hold margin on scan paths or chains ordered by clock leaf, and
room for the hold cells in the hub's band, before global routing is
judged again.
