Run 004: clock tree and global routing of the partition
=======================================================

``make cng_port-grt THREADS=8`` from the placement of run 002's flow, over
four attempts at commits ba605eb to 632dcfe. Each attempt restarted from
the stage whose inputs changed.

Hold repair at the first attempt
--------------------------------

With a hold margin of 20 ps and the SRAMs' clock pins hung on the nearest
leaf of the register tree, hold repair stopped at its buffer limit::

    [INFO RSZ-0046] Found 7507 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6314 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes stood behind the count. The scan paths (QN to the next flop's
SI) pass hold at FF by a few picoseconds, so a 20 ps margin put a buffer on
most of 5,844 of them. The SRAM inputs need 50 ps of hold from the
Liberty, and the leaf that served the qstate SRAM sat far from its pins,
which added 103 ps of wire delay to its clock::

    31.8  154.1 ^ clkbuf_leaf_8_core_clk/Y (BUFx8_ASAP7_75t_L)
   102.8  256.9 ^ u_queue_state.u_qstate_ram.u_macro/wclk (fakeregfile_128x64)
   ...
         -90.9   slack (VIOLATED)

The SRAM inputs had 310 to 570 ps of setup slack, while the qstate read
data was the worst setup path of the partition (-77 ps before repair). Each
SRAM now gets a buffer of its own beside its clock pins, fed from the
tree's first level, so the SRAMs are clocked ahead of the registers. The
hold margin is 5 ps, and hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67) and must not give up setup.

Global routing
--------------

The first global route overflowed across the notify SRAM's column::

    M4    250229    89717    35.85%    3 /  0 / 175
    Total 1209515  374338    30.95%    6 /  2 / 251

Every overflowing cell lay between x = 130 and 150 um. The SRAMs block M1
to M4, so horizontal wires cross a column on M6 alone, or in the strip of
about 8.5 um under it. M6 over an SRAM has no pins and no cells, so its
derating went from 25% to 5% (M4 to 15%), and the route had no overflow.

Repair on global-route parasitics then ran for over ten minutes without
progress. It was buffering the scan enable (5,994 pins), live once the
shift paths are timed, and each repeater routed again. The enable is now
buffered at the clock tree stage on estimated parasitics (570 buffers), and
repair after global routing runs outside incremental routing.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Hold cells
     - Overflow
   * - clock tree, before repair
     - -81.3
     - -542.0
     -
     -
     -
   * - clock tree, repaired
     - +19.3
     - 0
     - +3.4
     - 878
     -
   * - global route, repaired
     - +19.5
     - 0
     - +4.7
     - 687 more
     - 0

Figures use estimated parasitics (placement, then global routing) and the
SRAM's typical-only Liberty, so the SRAM paths are estimates. The clock
gate enables see the largest skew of the tree: an enable flop at a leaf
(364 ps at SS) feeds a gate near the root (115 ps), which leaves the gate's
check 277 ps of the cycle. It is met, and is not repaired.
