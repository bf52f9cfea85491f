Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with
the case that fails, and the plan was changed as given. A second reading of
the plan against the requirements gave findings S1 and S2, and a review of
the closure changes (the top's power grid, the port budgets with the
planned repeaters, and the merge's full-flag copies), which read only the
requirements and the changed plan, gave C1 to C7. A review of the
partition's designed clock tree, on the same terms, gave K1 to K7; its
delays are estimates from the Liberty files with lumped wires, not
measured figures. The plan's section on spare cells and metal-only ECOs for
release 1.1 was reviewed on the same terms and gave E1 to E5. The spare
and outline scripts, with a trial placement and clock tree of the
partition with spares, were then read before the rebuild, which gave E6
and E7. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nothing writes the SRAM rows after power-up or scan shift, and a
       64-cycle reset cannot sweep 128 rows. The first descriptor to a queue
       reads X, so ``fwd_mark``, ``fwd_telem`` and ``fb_valid`` go unknown.
     - high
     - A row counter clears all three SRAMs while the core reset is
       asserted. The core reset is at least 160 cycles.
     - bench ``cleared`` (first descriptor to every queue and bucket after a minimum reset from a random start), and the four-state Icarus run (``make four-state``), in which the row counter alone starts from a random value, since its sweep works from any start
   * - R2
     - A queue at line rate (average 0.94), idle for 100 windows, keeps
       0.94 because a window close folds once. A short tag aliases.
     - high
     - 20-bit tag. Rows read from the SRAM with a gap N of 2 or more are
       decayed by N - 1 empty windows in S3, off the loop, with an exact
       table.
     - bench ``idle_windows``
   * - R3
     - A core reset after the ring node raised its request leaves the chip
       ring's only request open for the whole reset.
     - high
     - The node drops the request on its synchronized core-reset flag and
       answers status 2. The core side acts only on a request first seen
       low after its reset.
     - bench ``reset_sweep`` and ``core_reset``
   * - R4
     - With all partitions notifying, each hub FIFO fills at cycle 9 and
       drops 7 of 8 feedback descriptors whose buckets were already
       written. About 216 buckets per partition go silent.
     - high
     - Credits from each hub FIFO. A partition notifies only with a credit,
       and a held-back notification writes nothing and is counted.
     - bench ``credits``
   * - R5
     - A 64-bit ToD written as two words carries into the high word between
       the writes. A profile written word by word is seen half old.
     - medium
     - Staging registers, loaded in one cycle at the last word. A ToD read
       captures the high words at the low read.
     - bench ``profile_rewrite``
   * - R6
     - Identical copies with equal seeds draw alike in every cycle, so ports
       mark in step.
     - medium
     - ``port_index`` strap mixed into the seed, and a seed register.
     - bench ``marking`` (two partitions with equal traffic mark different packets)
   * - R7
     - Peak depth and sojourn for two windows fill 64 bits, leaving no room
       for a tag.
     - medium
     - ``peak`` shares the ``qstate`` tag.
     - specification row tables; bench ``marking`` (window close and the
       captured ``peak`` row)
   * - R8
     - The length times reciprocal product and the map plus profile mux do
       not fit S1.
     - medium
     - Both finish in S2.
     - placed timing of the partition at SS, run 002
   * - R9
     - The merge, skid buffer, ToD and ring controller need about 6,800
       flops, 65 to 81% of a 220 x 23 um band.
     - medium
     - A hub of about 220 x 30 um, sized from its flop count.
     - hub utilization at the first top placement, 45% of the band and its
       channels in run 003
   * - R10
     - The partition's own drop is about 0.2%, while the top at about
       2 W/mm2 needs about 1.7% even when fed over pad areas, against its
       share of 1.75%.
     - medium
     - 0.5% for the partition and 2.0% for the top, with bumps given as
       points spread over each pad.
     - sign-off ``ir`` at both levels (partition 0.509% in run 006, listed as a miss)
   * - R11
     - The kit's model of ``fakeregfile_128x64`` has one address and ORs
       each write into the row, so 0x00FF written with 0x0F00 reads 0x0FFF.
     - medium
     - The project's own 1R1W model with the Liberty's pins and the mask.
     - bench ``marking`` (rows rewritten with fewer bits set); sign-off
       ``macros`` (runs 005 and 006)
   * - R12
     - 48-bit statistics counters that saturate stop after about 74 hours at
       line rate.
     - medium
     - Statistics counters wrap. Arithmetic fields saturate.
     - formal proof of the counter's wrap and capture
   * - R13
     - M5 is vertical in this kit, so the descriptor bus cannot cross the
       SRAMs on M5.
     - low
     - The bus crosses on M6, about 435 tracks over each SRAM.
     - first global route of the partition (run 004), whose overflow lay over
       the notify SRAM until M6 was derated less there
   * - S1
     - Fold weight 1/2, average 0. A queue at full rate in window 100 is
       idle until window 110. Decaying the stored average over nine windows
       and then folding the window-100 count gives 0.5 however long the
       queue was idle, in place of about 0.001.
     - high
     - For N of 2 or more the row's own count is folded first and the
       result is then decayed by N - 1 windows, in S3.
     - bench ``idle_windows`` (idle for 1, 2, 100, 255 and 256 windows)
   * - S2
     - A 48.16 ToD with increment 0xF0F1 gains 0.95 us per second against
       true time, and one LSB is 16 ppm, so it cannot be trimmed. A packet
       that waited 1 us reads about 58 us after a minute against a
       traffic manager that keeps true time.
     - medium
     - The ToD fraction and increment are 32 bits (48.32, error below
       0.03 ns per second). Enqueue times come from a counter of the same
       format, increment and time reference.
     - bench ``profile_rewrite`` (ToD load across a carry and read-back); the increment error is
       computed in the specification
   * - C1
     - Each partition's current enters the top grid through the M7 pair on
       its centre line, and only five pads per rail stand on that line.
       A resistor model of the grid as planned (an estimate, not sign-off)
       reads 14.6 to 19.6 mV per rail against the top's 14.0 mV, the
       centre pads carrying 24 to 39 mA.
     - high
     - Six columns of pads at 41.6 um, 30 per rail, in place of five at
       43.2 um. Sign-off's drop on run 012's layout with the new grid had
       read 1.71% (12.0 mV) with five columns.
     - sign-off's drop check on run 012's layout with the new grid and six
       columns (run 013), and on the rebuilt top (run 014)
   * - C2
     - The plan did not say whether each SRAM's 3 mW lies inside the
       partitions' 181.0 mW. Outside it, each rail would carry 366 mA.
     - low
     - It is inside: sign-off's power takes each SRAM at 3 mW in the
       partition's figure. Stated in the plan.
     - sign-off's power check at the partition (run 014)
   * - C3
     - 43.2 um is 8 strap pitches plus 1.6 um, so pads slide against the
       straps from column to column, and some land on only two whole
       straps of their rail.
     - low
     - A pad pitch of 41.6 um, eight strap pairs.
     - ``scripts/bump_sites.tcl`` stops on a pad with fewer than three
       straps (``make bumps-test``)
   * - C4
     - The plan quoted the V6 and V7 cut rules and the M8 and M9 width
       limit wrongly.
     - low
     - Quoted from the technology LEF: V6 34 nm, V7 46 nm, 2.0 um on M8.
     - text only
   * - C5
     - A BUFx4f at SS into 8.2 fF takes 30 to 39 ps, not the 10 ps that
       the plan gave, and a repeater in every channel would put three on
       the longest path.
     - low
     - Repeater delay corrected. A chain ends at the hub band. Repeaters
       stand only in the pair channels and the hub since run 015, so with
       the repeater beside each partition output the longest path has two.
       Extracted segments of two pitches are about three times the
       estimate's RC, so the second ECO round sizes up 14 repeaters for
       slew (run 016).
     - top setup and slew at SS, and flat timing (run 016)
   * - C6
     - No minimum delay is budgeted at any boundary, so a partition signed
       off alone cannot see the hold requirement of the top's paths.
     - low
     - Face-edge and ring inputs arrive no earlier than 15 ps at the
       partition (constraints and sign-off budgets). The top's hold on the
       partitions' views and flat timing at FF judge the rest.
     - top hold at FF and flat timing (run 014)
   * - C7
     - Every full-flag copy clears on an output pop, so ``fb_ready`` now
       reaches nine registers across the hub band, where the plan said it
       reached only the output buffer.
     - low
     - The plan's merge paragraph says so. About 210 of the 443 ps left
       are needed. Flat timing failed here by 16.5 ps at SS in run 016,
       because the partition's views held no wire and the hub was
       balanced 61 ps ahead of the partitions; with the views' wires the
       hub stands within 17 ps of them and flat timing passes (run 017).
     - top setup at SS on ``fb_ready`` and flat timing pass (run 017)
   * - K1
     - A branch buffer drives four SRAM clock pins (100 fF), about ten
       gates and some 280 um of net, about 170 fF: an estimated 156 ps of
       slew at SS and 110 ps at TT at the driver.
     - high
     - None in the tree yet. Sign-off measured the worst clock-pin slew at
       46.7 ps at TT (limit 60 ps) on run 014's routed partition, since
       the tree builder's buffers below the branch carry most loads; the
       slew at the branch pins themselves is not reported apart.
     - sign-off's clock-pin slew at TT (run 014, passes); open for the
       branch nets
   * - K2
     - The SRAMs clocked about 75 ps ahead of their registers take that
       time from every path into an SRAM input (read address, write data
       and mask), about 100 ps on the queue-state write (estimate).
     - medium
     - None yet. The partition meets setup at SS by 28.9 ps in sign-off,
       SRAM paths included (an estimate, typical-only SRAM model).
     - sign-off's setup at SS (run 014); open as a margin
   * - K3
     - Group means within about 26 ps of the partition's mean let two
       adjacent stages' gates stand 52 ps apart: about -1 ps of hold at FF
       on a bit carried from stage to stage without logic, before repair.
     - medium
     - Hold repair covers it (1,615 hold cells in run 014, 2,972 in run
       009); balancing adjacent stages against each other is open.
     - sign-off's hold at FF (run 014, +0.8 ps)
   * - K4
     - "Within 24.0 ps of the mean" allows a spread of 48.0 ps, over
       47.1 ps, and no corner was named.
     - medium
     - The limit is sign-off's port-register skew: each port register's
       distance from their mean at SS, 47.1 ps at most. The plan now names
       the figure as sign-off's, at SS.
     - sign-off's clocks check (run 014, 24.0 ps)
   * - K5
     - A BUFx2 balancing stage reaches 60 ps of slew at about 9 fF at SS,
       and its delay halves at FF while the wire's does not, so balanced
       groups drift about 40 ps apart at FF.
     - medium
     - None yet: balancing is done at SS alone.
     - sign-off's hold at FF (run 014); open
   * - K6
     - Scan shift hops across groups and halves fail hold at FF by an
       estimated 1 to 9 ps before repair, and the partition's own
       ``ring_clk`` tree is not described.
     - medium
     - The flow repairs hold in shift mode with the scan enable free
       (timing_repair_constraints), and ``ring_clk`` registers keep chain
       3 of their own. Stitching chains in tree order is open.
     - sign-off's hold in ``shift`` at FF (run 014, +0.8 ps)
   * - K7
     - The hub is balanced to the partition's mean at SS only; at FF it
       stands 15 to 20 ps early (estimate), which leaves partitions 3 and
       4 little hold margin on hub-to-partition inputs.
     - low
     - Face-edge inputs arrive no earlier than 15 ps (C6). The top's
       hold at FF on the partitions' views and flat timing judge it. At
       the top's clock tree stage of run 017, on views with their wires,
       the hub stands 16.5 ps ahead of the partitions at FF and 6.8 ps
       behind them at SS.
     - top sign-off and flat timing (run 017)
   * - E1
     - The flow swaps scan flops in at the floorplan, and the floorplan
       and scan-flush checks fail on a scan flop that is on no chain. A
       plain spare flop stays a non-scan flop after a metal-only ECO, since
       the cell type cannot change.
     - high
     - Spare flops are LVT scan flops (SDFHx1), created before the chains
       are stitched and stitched into their clock's chains by location,
       with D tied low.
     - the floorplan check's chain count (CI, on the placed partition)
       and the scan flush through every chain at both levels in
       ``make signoff``
   * - E2
     - A flop with a tied clock pin is an unclocked endpoint in the CI's
       constraint check, and a dont_touch flop stops the tree builder when
       it disconnects sinks (ODB-0370). Hanging a clock pin on a leaf by
       metal later would unbalance a tree that is already near the
       clock-pin slew limit after the kit update.
     - high
     - Spare flops join their clock's net before the tree is built, so
       the tree builder hangs each on its nearest leaf, and they are not
       dont_touch.
     - sign-off's clocks check and clock-pin slew at TT at both levels,
       before and after the kit update (partition, run 020: 48.8 ps and
       51.4 ps at TT); the CI's constraint check on the partition
   * - E3
     - A patch that keeps the function leaves the RTL and netlist as they
       are, so the patch in ``eco/``, the synthesis, the mapping onto
       spares, equivalence against a new netlist and the bench on patched
       RTL are never run, and a stage that dropped the patch would pass.
     - high
     - The trial changes function: a pacing compare and one more state
       bit in a spare flop in the partition, a merge condition at the top.
       It is signed in full with its patched bench, and a planted wrong
       connection must fail equivalence.
     - the trial's sign-off runs and their planted fault
       (``make meco-trial``)
   * - E4
     - The global router counts about 4 M7 tracks per cell where the
       track grid has 8.9, so a gate of zero global-route overflow at the
       top cannot be met in the frozen outline (three channel splits left
       it near 180 while detailed routing reached zero violations).
     - medium
     - Headroom is read from the routed database: free tracks by layer
       around each cluster and over the hub, and the detailed router's
       last violation count, which must be zero. The top's clusters stand
       in the hub band only.
     - ``make headroom`` at all four levels (partition before and after
       the kit update, run 020: passes, 0 router violations)
   * - E5
     - The partition's floorplan sizes its core from the synthesized cell
       area, so about 2.7 um2 more cells widen it by one site and fail the
       locked width, and pins are placed afresh after global placement
       with nothing comparing them to release 1.0.
     - high
     - Die, rows, macros and pins are read by value from a file made from
       release 1.0's final layout, and both levels hold a frozen table
       (outline, pins, pin order) against it.
     - sign-off's frozen and goals checks at ``cng_port`` and
       ``cng_top`` (``cng_port``, run 020: 0 changes of outline, pins and
       pin order); ``make outline-pins-test`` (CI) stops the floorplan on
       a pin missing from the file and on a moved SRAM
   * - E6
     - A spare gate's output is on no net, so neither the router nor any
       check computes its access points. In a trial clock tree of the
       partition, all 240 gate outputs (``Y``) of the 24 clusters had none
       when ``pin_access`` ran, while every other spare pin had one.
     - low
     - The headroom report puts each spare output on a scratch net in a
       copy of the final database, runs the pin access step and fails on
       any spare pin without an access point.
     - ``make headroom`` (run 020: 1,008 of 1,008 spare pins with an
       access point at both partition levels)
   * - E7
     - The plan's utilization at placement (53.7%) predates the spares,
       which add 45.1 um2 (0.47 points, 54.2% in the trial), and the
       spare share did not name its base.
     - low
     - The plan states the figures of the rebuild and counts the share
       against the synthesized logic cells.
     - the utilization check of the rebuild (run 020: 54.2% at
       placement)
