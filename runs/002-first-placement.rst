Run 002: first placement of the partition
=========================================

``make cng_port-place THREADS=4`` at commit 69233fc, in a clean clone
(the placement step of the landing suite). Synthesis, floorplan, scan flops
and stitching, global placement, electrical repair and setup repair at SS
with both corners loaded, detailed placement.

Earlier netlists of the same RTL missed badly at global placement. The first
pipeline, with one shared adder and fold on the queue-state loop and the
sojourn, line-time, decay and pacing steps each packed into one stage,
read -311.6 ps WNS and -19,623 ps TNS there before repair. The loop got an
adder, fold and share per forwarding candidate (commit 2225dc9), and the
decay and line-time product were spread over S1 to S3 (commit f9d2286),
which gave -42.2 ps before repair, on register-block paths only. Both
figures come from global placement in a separate build folder with
constraints that changed between the two, so the comparison is approximate,
and no log of them is kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells after synthesis (without buffers and ties)
     - 27,616 (5,844 flops, 149 clock gates)
   * - partition outline
     - 231.8 x 44.3 um, core 229.7 x 42.1 um
   * - utilization
     - 54% (cells 4,420 um2, SRAMs 843 um2)
   * - WNS / TNS at SS after detailed placement
     - +20.2 ps / 0 ps
   * - threshold-voltage mix
     - LVT 99.5%, RVT 0.4%, SLVT 0.1% of 28,775 placed cells

The worst endpoints after placement (``placed.paths.rpt``)::

    20.2 u_regs.stat_words[193]_reg -> u_regs.u_held_count.value_q[47]_reg
    23.1 u_queue_state.window_exp[1]_reg -> u_queue_state.s1_tag_before[19]_reg
    23.1 port_index[0] -> ack_data[0]_reg
    28.4 u_queue_state.u_qstate_ram.u_macro -> u_queue_state.s2_gap[16]_reg
    32.7 u_queue_state.s2_average[0]_reg -> u_queue_state.s3_folded[13]_reg

The line-time product and the profile mux of review finding R8 finish in S2
and are not among the worst endpoints. The SRAM-to-gap path rests on the
SRAM's typical-only Liberty with a 10% derate, so its 28 ps is an estimate.
The partition keeps 20 ps of setup margin and 46% free area for the kit
update. Clock tree, routing, hold and extraction were not run.
