Pongola-CNG integration notes
=============================

Pongola-CNG marks congested packets and sends congestion notifications for
one egress pipe of the switch. The chip carries eight copies of the block,
one per pipe, and each copy serves eight 800G ports. The hard macro
delivered to the chip is ``cng_top``, a die of 239.9 x 432.0 um (1.80 times
as tall as wide) that holds eight copies of the hardened partition
``cng_port`` (231.8 x 44.3 um each, stacked north to south and numbered 0 to
7) and the hub, a band between partitions 3 and 4 with the reset
synchronizers, the time-of-day counter, the register ring controller and the
feedback merge. Descriptors flow west to east with a fixed latency of 12
``core_clk`` cycles. Behaviour, registers and packet formats are given in
the Pongola-CNG interface manual, and the plan in the Pongola-CNG
specification.

Release 1.0 is signed off at every level, before and after the kit update
(SIGNOFF PASS in run 019's ``make signoff`` and with ``--release``). The
figures below come from the runs named with them, and every figure that
rests on the SRAM's typical-only Liberty (SRAM paths, power) is an
estimate.

Pins
----

Every pin of ``cng_top`` is on the west, east or north edge. Horizontal
edges carry M5 pins and vertical edges M4 pins. Descriptor pins stand
beside the partition that uses them, and the clocks, resets and feedback
pins beside the hub. Budgets are the input or output delay that the chip
may use, at SS with 28 ps of setup uncertainty, taken from the clock at
the block's registers, so the block's clock insertion delay is not part
of them. Sign-off drives every input by a ``BUFx2_ASAP7_75t_R`` and loads
every output with 5 fF.

.. list-table:: ``cng_top`` pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
     - Budget
   * - west, beside partition p
     - ``deq_valid_<p>``, ``deq_desc_<p>[111:0]`` (p = 0 to 7), in
     - 904
     - ``core_clk``
     - 425 ps input delay
   * - west, at the hub
     - ``core_clk``, ``ring_clk``, in
     - 2
     -
     - clock ports
   * - west, at the hub
     - ``core_rst_n``, ``ring_rst_n``, in
     - 2
     - own clock
     - one period of its own clock to the hub's synchronizer, no hold
       check
   * - east, beside partition p
     - ``fwd_valid_<p>``, ``fwd_desc_<p>[111:0]``, ``fwd_mark_<p>``,
       ``fwd_telem_<p>[63:0]``, out
     - 1,424
     - ``core_clk``
     - 375 ps output delay
   * - east, at the hub
     - ``fb_valid``, ``fb_desc[95:0]`` out, ``fb_ready`` in
     - 98
     - ``core_clk``
     - 470 ps output and input delay
   * - north
     - ``ring_in_valid``, ``ring_in_data[55:0]`` in, ``ring_out_valid``,
       ``ring_out_data[55:0]`` out
     - 114
     - ``ring_clk``
     - 5 ns input and output delay
   * - north
     - ``scan_en``, in
     - 1
     -
     - static in each mode
   * - north
     - ``scan_in_<k>`` in, ``scan_out_<k>`` out (k = 0 to 2)
     - 6
     - ``core_clk``
     - 2.5 ns in ``shift``, 470 ps in ``func``
   * - north
     - ``scan_in_3`` in, ``scan_out_3`` out
     - 2
     - ``ring_clk``
     - 2.5 ns in ``shift``, 5 ns in ``func``

The partition views in the hand-off are used only inside ``cng_top``. A
partition's descriptor pins are on its west and east edges and every other
pin on its face edge, which is south for partitions 0, 2, 4 and 6 and north
for the mirrored 1, 3, 5 and 7. Its budgets are the top's, less the top's
share of each path (Pongola-CNG specification, section Port budgets).

.. list-table:: ``cng_port`` pins
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget
   * - west
     - ``deq_valid``, ``deq_desc[111:0]``
     - ``core_clk``
     - 465 ps input delay
   * - east
     - ``fwd_valid``, ``fwd_desc[111:0]``, ``fwd_mark``, ``fwd_telem[63:0]``
     - ``core_clk``
     - 415 ps output delay
   * - face, centre
     - ``core_clk``, ``ring_clk``
     -
     - clock pins
   * - face
     - ``core_rst``, ``fb_credit``, ``tod_ns[31:0]``, ``port_index[2:0]`` in,
       ``fb_valid``, ``fb_desc[95:0]`` out
     - ``core_clk``
     - 550 ps input or output delay; inputs arrive no earlier than 15 ps
   * - face
     - ``ring_rst``, ``ring_in_valid``, ``ring_in_data[55:0]`` in,
       ``ring_out_valid``, ``ring_out_data[55:0]`` out
     - ``ring_clk``
     - 5 ns; inputs arrive no earlier than 15 ps
   * - face
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - chain's clock
     - 2.5 ns in ``shift``; 550 ps (chains 0 to 2) and 5 ns (chain 3) in
       ``func``

Clocks
------

``core_clk`` runs at 1.0625 GHz (941.176 ps) in ``func`` and ``ring_clk``
at 100 MHz, asynchronous to it. In ``shift`` both run at 100 MHz. Setup
uncertainty is 28 ps and hold uncertainty 8 ps. Both clocks enter on the
west edge at the hub and run to its centre, then through a balanced
one-dimensional H-tree on M7 to the partitions' clock pins at the centres
of their face edges. The hub's registers are balanced to the partitions'
mean register arrival.

The insertion delays below were read at the top's clock tree stage of run
017, with estimated wires at the top and the timing views of run 014's
routed partition, extracted. Each partition's own tree is the mean register
arrival in the latency file of its view.

.. list-table:: Clock insertion delay (ps, run 017)
   :header-rows: 1

   * - Clock, corner
     - Port to partition pin
     - Partition's own tree
     - Partition registers
     - Hub registers, mean (range)
   * - ``core_clk``, SS
     - 203.0
     - 252.6
     - 455.6
     - 462.5 (450.2 to 490.4)
   * - ``core_clk``, FF
     - 140.5
     - 155.5
     - 296.0
     - 279.5 (271.2 to 298.7)
   * - ``ring_clk``, SS
     - 206.7
     - 71.9
     - 278.6
     - 288.4 (286.7 to 292.1)
   * - ``ring_clk``, FF
     - 139.2
     - 47.9
     - 187.1
     - 174.1 (172.8 to 176.6)

The partition's view at TT gives 190.1 ps for ``core_clk`` and 56.1 ps for
``ring_clk``. Sign-off, which drives the partition's clock pins by a
``BUFx2_ASAP7_75t_R``, reads the partition's mean ``core_clk`` register
arrival as 267.3 ps at SS, 199.8 ps at TT and 162.3 ps at FF (run 014). At
sign-off the worst clock-pin slew at TT is 46.7 ps in the partition (run
014) and 49.9 ps at the top (run 017), against 60 ps.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously.
The hub synchronizes each reset with two flops and releases it to the hub
and all eight partitions in the same cycle. Each reset must be held for its
minimum length with the clocks that its row names running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 160 ``core_clk`` cycles (151 ns, 15 ``ring_clk`` cycles) with
       ``core_clk`` and ``ring_clk`` running
     - the pipelines, the three SRAMs of each partition (all 128 rows),
       profiles, queue maps, statistics, credits, hub FIFOs and the time of
       day
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (80 ns) with ``ring_clk`` running
     - the ring controller, the partition chain and the ring side of every
       handshake

If cycle 0 is the ``core_clk`` cycle that ends at the first rising edge at
which ``core_rst_n`` is sampled high, descriptors presented in cycle 4 and
later are taken and earlier ones are dropped. Ring packets are taken from
ring cycle 4 likewise. Either reset may be asserted alone.
A station whose core domain is in reset answers ring requests with status 2.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, fed from bumps on the top's
M9 straps. The top's grid is M8 and M9 straps of 1.6 um at a pitch of
21.6 um, with M7 straps of 0.544 um at 10.8 um that land on the partitions'
M6 supply pins. The static drop limit of 2.5% per rail is shared between the
levels, since their drops add: 0.5% inside the partition and 2.0% at the
top, with 3 mW for each SRAM. Sign-off takes the bumps as 10 rows and 5
columns of 16 um pads at a pitch of 43.2 um, VDD and VSS alternating, with
five points on the M9 strap under each pad (125 points per rail), and the
drop figures below rest on these sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_port``
     - ``cng_top``
   * - static drop, VDD / VSS
     - 0.223% / 0.183% (run 009)
     - 6.95% / 7.04% (run 012), over the 2.0% limit
   * - power on the bench's workload at TT (estimate)
     - 22.6 mW (run 009)
     - 184.2 mW (run 012)

Scan
----

``scan_en`` selects shift and is 0 in functional use. There are four
chains, each from ``scan_in_<k>`` through the hub's segment and then
partitions 7 down to 0, to ``scan_out_<k>`` on the north edge. Chains 0 to 2
shift on ``core_clk`` and chain 3 on ``ring_clk``, both at 100 MHz, and no
chain mixes clocks. Every flop but the two of each reset synchronizer is a
scan flop, and every clock gate takes its test enable from ``scan_en``.
Shift scrambles the SRAMs and the ring registers of chain 3, so a core
reset and a ring reset must both follow shift before functional use.

.. list-table:: Chain lengths in flops (run 012)
   :header-rows: 1

   * - Chain
     - Clock
     - Whole block
     - One partition
   * - 0
     - ``core_clk``
     - 17,903
     - 1,910
   * - 1
     - ``core_clk``
     - 17,903
     - 1,910
   * - 2
     - ``core_clk``
     - 17,887
     - 1,908
   * - 3
     - ``ring_clk``
     - 1,274
     - 116

Views
-----

The partition's views for the top are written from its final database by
``make cng_port-abstract``, one corner per OpenROAD session, so each
Liberty view keeps its own clock-to-output. Each session extracts the
routed wires with the kit's RC rules, writes them as SPEF and reads that
back, and writes a timing model ``cng_port.<corner>.lib`` for slow,
typical and fast. OpenROAD keeps an extraction in its database until the
SPEF is read, so until run 017 the views held no wire: their ``core_clk``
register latency was 156.4 ps at SS against 252.6 ps extracted. The
session now stops if the latency does not move once the SPEF is in. The slow session also
writes the abstract LEF. Each session writes a latency file
``cng_port.<corner>.latency`` with the mean register arrival of both clocks,
from which the top's clock tree balances the hub. The views are written
with no driving cell on the clock pins, which the model would otherwise
count into every arc.

``make handoff`` builds, for each level before and after the kit-update
ECO, into ``build/handoff/<level>/``: the database, GDS, LEF, Liberty for
SS, TT and FF (one session a corner), the netlist, the SPEF and the SDC of
each mode, written with the clock tree built, with a manifest of the files'
checksums and the commit that built them. The kit gives one extraction
rules file, so one SPEF serves every corner. The constraints and the kit
update's script and outputs are copied beside them.

Kit update
----------

After sign-off the kit group's update is applied by script from the
installed kit at build time and taken as an ECO on the signed databases.
The update:

* bans every AOI and OAI cell with six or more inputs (for example
  ``AOI222xp33`` and ``AOI33xp33``) and the smallest-drive SLVT buffer
  (``BUFx2_ASAP7_75t_SL``), found from Liberty;
* raises the unit capacitance of M2 to M6 by 8%, in the flow's RC settings
  and in the extraction rules that sign-off reads.

``scripts/kit_update.py`` reads the Liberty files that the flow loads and
the platform's RC data, and writes the banned list, the flow's layer RC and
the extraction rules into ``build/kit/`` (``make kit-update``). The ECO
(``flow/kit_eco.tcl``, ``make cng_port-eco-final`` and then
``make cng_top-eco-final``) starts from each level's signed database. It
swaps every banned instance for a permitted cell of the same function and
footprint where the kit has one (``BUFx2_ASAP7_75t_SL`` becomes
``BUFx2_ASAP7_75t_L``), repairs slew, setup and hold on wires extracted
with the new capacitance, and routes again only the nets whose cells
changed. At the partition, setup is repaired by sizing and pin swaps
without new buffers, and hold to a margin of 8 ps (release 1.1, run 020).
Every cell of the signed database keeps its place, so the
partition outline, pins, SRAM and partition placement and the latency of
12 cycles stay as they are. The top's ECO reads the partition's ECO views
from ``build/cng_port_eco/views/`` and runs as one loop
(``flow/cng_top/kit_loop.sh`` over ``flow/close_loop.sh``). Each round
repairs, routes only the nets that it changed, extracts the routed result
and checks slew, capacitance, setup and hold at both corners, the banned
cells (``flow/eco_check.tcl``) and the router's violations, whose nets
lose their wires and route again in the next round, each on guides of
its own that keep M1 to M6 off the partitions (``flow/release_drc.tcl``:
M7 at the driver's x and a row along the load's gcell row, or along the
driver's row where the load's row crosses a partition, and a partition
pin reached from the channel outside its edge). The loop ends on the first clean check and fails
the stage after four rounds. The first round swaps the banned cells and
repairs; a later round repairs only what the last check left open. The
loop does not split tie nets or clock leaves, which would remove or move
signed cells. At the update's capacitance some segments between planned
repeaters exceed 0.304 ns of slew at SS, and since a repeater cannot grow
in place, each such segment takes a new buffer halfway along it, in every
round. After the repair each placement buffer whose load still sees more
than 0.304 ns takes the next size of the ladder BUFx2 to BUFx12f where it
fits. A net behind a placement buffer whose far loads exceed 0.304 ns
while its driver's output does not has too wide a tree for any size: where
such a net has more than 48 loads, its loads are halved along the longer
side of their box until each group holds at most 48, and each group takes
a BUFx12f at its centre (``split_wide_nets``; in release 1.1, run 023,
``place1253``'s 170 loads at the hub's east end in four groups). Release
1.0 took the same steps in three rounds written one after
another, the third because the second round's routing had put a
neighbour beside one segment and raised its slew to 0.3224 ns (run 018).
Each level has its own sign-off
configuration (``signoff/cng_port_eco.toml``, ``signoff/cng_top_eco.toml``)
with the same limits, the kit's extraction rules at every corner and a
frozen table that holds the ports, logic, outline, pins, pin order and
placement of the signed database.

In run 019 the ECO had changed the partition by 54 added and 11 resized
cells (the 11 banned cells among them) and the top by 45 added and 12
resized cells (its 6 banned buffers among them, 26 planned segments split
and 6 placement buffers sized up); at neither level did a cell of the
signed database move or go (sign-off's frozen check).

Spare cells
-----------

Release 1.1 carries spare clusters for metal-only ECOs: 24 in each
partition, over all of its rows outside the SRAM halos, and 20 in the top's
hub band. Each cluster holds 12 spare cells and its own tie cell, and every
instance is named ``spare_NN_KIND``. The content and placement are derived
in the Pongola-CNG specification, section Spare cells. The gates' inputs
are tied low and their outputs are open. Gates and tie cells are fixed and
dont_touch. The two spare flops of a cluster are LVT scan flops, on their
clock's tree and scan chains, with D tied low. ``make handoff`` writes each
level's spare list (``<level>.spares.csv``: cluster, cell, instance, place,
clock and use), so that a later ECO can pick its cells by name.

Metal-only ECOs
---------------

A change of function after the masks are cut is made on the kit-updated
databases (``cng_port_eco``, ``cng_top_eco``) by rewiring spare cells. The
base layers stay as signed.

1. Write the RTL change and its testbench change as one patch,
   ``eco/<level>_meco.patch``, against ``rtl/`` and ``tb/`` (``patch -p1``
   from the repository root). Its first lines say what the change does.
2. ``make <level>-meco-map`` applies the patch to a copy of the sources in
   ``build/<level>_meco/src``, synthesizes the patched RTL with the
   level's settings, and maps every changed point onto free spares
   (``flow/meco_map.py``). The result is ``connections.txt``, one line per
   spare gate or flop and per moved load pin. It can be read and edited
   before the next step.
3. ``make <level>-meco-final`` applies the connections to a copy of the
   kit-updated database (``flow/meco.tcl``), routes only the nets that
   they touched, extracts the result and checks setup, hold, slew,
   capacitance and banned cells (``flow/meco_check.tcl``,
   ``flow/eco_check.tcl``). It stops on a missing spare, instance, port or
   net, on a spare used twice or already in use, on a cell count that
   changes, and on any timing or routing miss.
4. ``signoff run signoff/<level>_meco.toml`` signs the result. Its
   equivalence reference is the patched netlist, and its frozen table
   holds the base layers, outline, pins, pin order, ports, placement and
   clock tree to the kit-updated database. ``make meco-trial`` runs steps
   2 to 4 at both levels for the trial patches, each into its own folder.

The partition's trial (run 020) changed two pacing compares and added
one state bit. It took 7 spares (one flop, six gates, the farthest
21.3 um from its point), moved 20 pins and rerouted 15 nets without a
router violation, and left setup and hold where the kit update had put
them.

The stage has these limits:

* Only the cell kinds of a cluster are available, and a cluster's cells
  are used once. A changed point must be a function of at most four nets
  of the layout, built from at most five spare gates.
* A new register takes a spare flop on its clock, which must come straight
  from a clock port. Only the flop's D pin moves. Its clock, scan pins and
  place on its chain stay as built, and it has no reset.
* The patch cannot remove a register, port or macro pin of the layout. The
  mapping stops on a point that the patched netlist lacks.
* An output port cannot be driven by a spare directly. The change must
  reach the port through its existing driver.
* A spare can be up to 20 um from the logic it joins, and the wire to it
  counts in timing. The mapping picks the cluster by the setup slack of
  the nets that it taps, and the stage's timing check has the last word.
* No cell is placed, moved, resized or removed and the fill stays, so a
  path that misses timing after the change cannot be repaired by the
  stage. Such a change needs new base layers.
* The mapping compares functions on random values of every register, port
  and macro output. Equivalence in sign-off is the proof.

Sign-off status
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cng_port``
     - ``cng_port_eco``
     - ``cng_top``
     - ``cng_top_eco``
     - Limit
   * - setup at SS
     - +28.9 ps
     - +11.7 ps
     - +40.8 ps
     - +36.6 ps
     - 0
   * - hold at FF
     - +0.8 ps
     - +5.3 ps
     - +9.9 ps
     - +10.7 ps
     - 0
   * - worst slew at SS
     - met
     - met
     - 0.304 ns
     - 0.3072 ns
     - 0.32 ns
   * - port-register skew at SS
     - 24.0 ps
     - 25.7 ps
     - passes
     - passes
     - 47.1 ps
   * - static drop
     - 0.187%
     - 0.195%
     - 1.61% (VDD), 1.59% (VSS)
     - 1.62% (VDD), 1.60% (VSS)
     - 0.5%, 2.0%
   * - latency, every port
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - 12 cycles
     - at most 16, equal
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     -

The figures are of run 019's ``make signoff`` (commit fe2129e). The
partition, the top and the partition after the update are byte for byte
the databases of runs 014 and 017, rebuilt from a clean checkout in run
018; the top after the update has its third ECO round first in run 019.
``signoff run --release`` passed at each level (runs 018 and 019). Flat
timing across the hierarchy passes before the update (func setup
+13.6 ps at SS, hold +0.8 ps at FF) and after it (+10.2 ps, +5.3 ps), in
run 019. The levels' views after the update are in
``build/cng_port_eco/views/`` and ``build/handoff/``.

Rebuilding
----------

The flow runs from a clean checkout with the installed tools. Targets that
name files need absolute paths, and ``THREADS=N`` sets the thread count.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make cng_port-final``
     - the partition from RTL to its final database and GDS in
       ``build/cng_port/``; ``cng_port-synth``, ``-place``, ``-cts``,
       ``-grt``, ``-route`` stop at that stage
   * - ``make cng_port-abstract``
     - the partition's LEF, Liberty and latency views
   * - ``make cng_top-final``
     - the top on the partition's views, through its ECO stage, to GDS
   * - ``make signoff``
     - every level from a clean checkout, ``signoff run`` at both levels,
       the project's own checks, then the kit update's ECO at both levels
       with its sign-off runs and own checks
   * - ``make signoff-checks``
     - the own checks alone: flat timing, SLVT share, partition
       utilization, latency, scan flush and the four-state run
   * - ``make ci``
     - the landing suite
   * - ``make bumps``
     - the bump sites for sign-off's drop analysis, from the top's grid

``make signoff`` builds the partition first and then runs the rest in two
lanes of ``THREADS`` threads each (``scripts/signoff_lanes.sh``). In run
018, from a clean checkout, the partition took 68 minutes to GDS at 10
threads and the top 219.5 minutes from its floorplan to GDS at 12 threads
in run 017 (the same databases, byte for byte), about an hour and a half
of it in the two ECO rounds. With two lanes of 7 threads, beside other
sign-off runs, the partition's sign-off took 20 minutes, its kit ECO 14
minutes and that sign-off 28 minutes, the top's sign-off 78 minutes and
the top's kit ECO 110 minutes for its first two rounds; its third round
took 47 minutes to GDS at 7 threads (run 019). Sign-off of a top level
took 46 minutes at ``-j 12`` on an otherwise idle machine (run 017), and
70 to 80 minutes at ``-j 7`` beside another sign-off run (run 019).
