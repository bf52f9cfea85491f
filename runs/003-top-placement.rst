Run 003: first placement of the top
===================================

``make cng_top-place THREADS=6`` at commit 0ab150f in a clean clone. The
partition was placed first (WNS +20.2 ps, as in run 002), and its LEF and
its slow and fast timing views were written from that placement, one corner
per session. The top was then synthesized with the partition as a black box,
floorplanned, placed and repaired at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis (without buffers and ties)
     - 17,513 (8,219 flops, 66 clock gates)
   * - die
     - 239.9 x 432.0 um, 1.80 times as tall as wide
   * - partitions
     - 231.8 x 44.3 um each, pairs mirrored
   * - channels
     - ten of 4.8 um, side channels of 4 um
   * - hub
     - 4,308 um2 of cells in a fence of 239.9 x 39.6 um (band and the
       channels beside it), 45%
   * - WNS / TNS at SS, global placement
     - +70.4 ps / 0
   * - WNS / TNS at SS, detailed placement
     - +137.3 ps / 0
   * - threshold-voltage mix
     - LVT 98.7%, RVT 1.3%, SLVT 0.0% of 18,932 placed cells

Worst endpoints after placement::

    137.3 u_hub.u_merge.out_read_slot_q_reg -> fb_desc[11]
    137.5 u_hub.u_merge.out_read_slot_q_reg -> fb_desc[56]
    137.7 deq_desc_0[21] -> u_port0

Two earlier placements of the same floorplan decided the changes that came
before this run. The first read -792.9 ps at global placement, on the merge:
a FIFO's one-hot read slot drove the read mux of eight 96-bit entries and the
partition select across the 232 um band through five buffers (about 540 ps).
The merge now reads eight registered FIFO heads with copied selects (commit
46e0b7a), which gave -68.1 ps at global placement. The next placement read
-39.5 ps and -2.5 ns TNS after repair, because the legalizer pushed 882
repair buffers out of the hub fence by up to 67 um; buffers that repair adds
inside the fence now join its group (commit 8051b7e).

The top's slack rests on the partition's timing views from placement, with
ideal clocks, so it is an estimate until the clock trees are built and the
views are written from the routed partition. Hub utilization answers review
finding R9: the band and its channels are 45% full, and the hub's cells sit
in the east 60% of the band, toward the feedback port. Clock tree, routing,
hold and extraction were not run.
