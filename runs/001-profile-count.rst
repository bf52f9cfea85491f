Run 001: partition cell count against the number of profiles
=============================================================

The partition was synthesized from the RTL of commit 2225dc9 with
``NUM_PROFILES`` at 8, 16 and 32 (``make cng_port-synth NUM_PROFILES=N``
with a build folder for each), to choose the number that comes nearest the
planned 24,000 cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_PROFILES``
     - Logic cells
     - Flops
     - Clock gates
     - Buffers
   * - 8
     - 27,616
     - 5,844
     - 149
     - 2,207
   * - 16
     - 30,495
     - 6,537
     - 157
     - 2,448
   * - 32
     - 35,554
     - 7,913
     - 173
     - 2,953

Logic cells exclude buffers and ties. Each profile costs about 490 cells
(86 flops, the read mux, the staging and its clock gate), so even the smallest
setting is 15% over the plan. The rest of the excess is the register block:
the queue map alone is 640 flops with 128 clock gates, and every flop of the
kit's scan family has only an inverted output, which adds an inverter to
many of them.

Decision: ``NUM_PROFILES`` = 8, set as the default of ``cng_port`` in
commit 5335f34. Throughput does not depend on it.
