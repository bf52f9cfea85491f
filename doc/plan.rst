Pongola-CNG specification
=========================

Pongola-CNG marks congested packets and sends congestion notifications for
one egress pipe of a 51.2 Tb/s switch. It serves eight 800G ports. Each port
has its own copy of the hardened partition ``cng_port``, which takes one
112-bit dequeue descriptor per ``core_clk`` cycle, keeps per-queue byte
counts, utilization averages and window peaks, computes an 8-bit rate level
from queue depth, sojourn time and utilization, marks packets against a
random draw, and sends paced feedback descriptors. The top ``cng_top``
places the eight partitions with the hub, which holds the reset
synchronizers, the time-of-day counter, the register ring controller and
the merge of the eight feedback streams onto one valid/ready output.

Ports, packet formats and registers are given in the Pongola-CNG interface
manual. This document gives the behaviour behind them and the physical plan.
Fixed-point and two's-complement formats follow the reference "Numbers and
Arithmetic" (sections "Unsigned Fixed-Point", "Signed Integers" and
"Signed Fixed-Point"). Every counter saturates unless it is called wrapping.

Levels and sizes
----------------

``NUM_PROFILES``, the number of marking profiles held in flops, is the one
sizing parameter. It is 8, the lowest setting that the requirements accept,
and partitions are instantiated without parameter overrides. The
requirements estimate about 24,000 cells for the partition, 14,000 for the
top and 206,000 for the block as placed. The design is larger at every
stage, with no cell that does not serve the function. At synthesis the
partition is 15% over its estimate (run 001): each profile costs about 490
cells, the queue map is 640 flops with 128 clock gates, and the kit's scan
flops have only an inverted output, which adds an inverter to many of them.
The top is 25% over (run 003). The planned sizes are therefore those
measured on the databases below.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Macros
     - Estimate
     - Synthesized
     - Placed
     - Final
   * - partition
     - ``cng_port``
     - 8
     - 3 ``fakeregfile_128x64``
     - 24,000
     - 27,616 (run 001)
     - 28,685 (run 009)
     - 33,949 (run 009)
   * - top
     - ``cng_top``
     - 1
     - 8 ``cng_port``
     - 14,000
     - 17,513 (run 003)
     - 18,969 (run 010)
     - 23,873 (run 012)
   * - whole block
     - 
     - 
     - 24 ``fakeregfile_128x64``
     - 206,000
     - 238,441
     - 248,449
     - 295,465

Synthesized counts are logic cells without buffers and ties, as the flow
reports them after synthesis. Placed and final counts are every standard
cell of the database, with taps, fill and decap counted apart. A partition
has 1,621 taps and the top 6,867, so the whole block has 19,835. The
placed partition is run 009's placement, the placed top is run 010's last
attempt, and the final top is run 011's detailed route as signed off in
run 012. The whole block is eight partitions and the top, and 47,654 of its
placed cells are unique. From placement to the final database the partition
gains 5,264 cells in the clock tree, hold cells, repeaters and port
buffers (section Floorplan). The top gains 4,904: 2,430 port buffers at its
ports, 1,402 clock tree cells, 679 repeaters, 392 hold cells and one setup
repair buffer.

The locked cell figures of the sign-off configurations, 48,000 for the
partition and 28,000 for the top, are size ceilings at twice the estimates,
since synthesis settings alone move a count by half.

Clocks, modes and resets
------------------------

``core_clk`` runs at 1.0625 GHz (941.176 ps, the 53.125 GBd lane rate
divided by 50) and clocks the partition pipeline, the register blocks, the
time of day and the merge. ``ring_clk`` runs at 100 MHz, asynchronous to
``core_clk``, and clocks the ring controller and the ring nodes. In mode
``func`` both clocks run at these rates with ``scan_en`` at 0. In mode
``shift`` both run at 10 ns with ``scan_en`` at 1.

Each domain has its own active-low reset at the top. A synchronizer in the
hub (two flops, asserted asynchronously, released on the clock) drives a
distribution register in the hub, which drives the partitions' ``core_rst``
or ``ring_rst`` input, which each partition registers once. The hub's own
logic takes its reset through two registers as well, so the hub and all
eight partitions leave reset in the same cycle, cycle 4 in the numbering of
the interface manual. Every other flop has a synchronous reset, since no
scan flop of the kit has an asynchronous one.

While its core reset is asserted, a partition clears its three SRAMs. A 7-bit
row counter, free-running during reset, writes the clear value (all zeros)
to the same row of all three SRAMs in every cycle, so every row is written
within 128 cycles from any start state.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset must cover the SRAM clear and must be seen by the ring
domain, whose nodes answer for a core domain in reset.

.. list-table::
   :header-rows: 1

   * - Need
     - Core cycles
   * - rows to clear
     - 128
   * - release through synchronizer and two registers, less the assertion
       through the same path
     - 1
   * - pipeline emptied (12 stages, cleared by reset in one cycle)
     - 1
   * - seen by the ring node: three ``ring_clk`` edges (two-flop
       synchronizer plus one period of phase), 30 ns
     - 32
   * - total, with the ring node's cycles passing while the rows are
       cleared
     - 130
   * - minimum, with margin
     - 160

The core reset is therefore at least 160 ``core_clk`` cycles (151 ns), which
is also 15 ``ring_clk`` cycles. The ring reset clears the ring controller,
the partition chain and the ring side of every handshake. It takes two
``ring_clk`` edges to pass the synchronizer, two registers to reach the
partitions, and must then be held for four more cycles so that the core side
of an open handshake sees its request fall (two ``core_clk`` synchronizer
edges, far less than one ``ring_clk`` cycle). It is at least 8 ``ring_clk``
cycles (80 ns).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset, ring running
     - Descriptors in flight are lost and no ``fwd`` or ``fb`` output is
       valid until they flow again. SRAMs, profiles, queue map, statistics,
       credits, hub FIFOs and the time of day return to their reset values.
       The ring keeps running, and requests to a station in core reset are
       answered with status 2. A request waiting on the core side when the
       core reset reaches the node is answered with status 2 at once.
   * - ring reset, core running
     - Traffic is not disturbed and every register keeps its value. A request
       in flight is dropped without a response, and a write in flight may or
       may not take effect. The core side of an open handshake closes when
       its request falls and acts only on a request that rises after that.
   * - both together
     - As the core reset, and no response leaves for a request in flight.

Partition pipeline
------------------

There is no backpressure and no stall. A descriptor presented in cycle c is
held in stage register S\ :sub:`k` in cycle c + 1 + k and leaves from S11 in
cycle c + 12, so the latency L is 12 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input register at the west edge
   * - S1
     - decode; sojourn from the time stamp; window number and tag; queue map
       read; ``qstate`` and ``peak`` read address
   * - S2
     - SRAM read data registered; profile selected (``NUM_PROFILES``:1);
       ``length`` times the breakout port's line time (pre-scaled sample)
   * - S3
     - gap N from the row's tag, fold of the row's own count and decay of
       the N - 1 empty windows for a row from the SRAM; forwarding selects
       from the queue numbers of the three writes in flight
   * - S4
     - queue-state update and write to ``qstate`` and ``peak``
   * - S5, S6
     - depth, sojourn and utilization terms, sum, limit to ``max_level``;
       ``notify`` read address
   * - S7
     - draw and mark decision; ``notify`` read data registered
   * - S8
     - pacing compare, credit check, notification decision, write to
       ``notify``
   * - S9
     - feedback descriptor and telemetry built
   * - S10
     - feedback register at the face edge; descriptor staging
   * - S11
     - output registers at the east edge

The profile selected in S2 is carried with the descriptor to the stages that
use its fields, so each descriptor uses one version of its profile. The
window exponent W and the time stamp are taken once, in S1, likewise.

SRAM rows
---------

.. list-table:: ``qstate`` (128 x 64, one row per queue)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 27:0
     - ``count``
     - line time used in the open window, unsigned 20.8 ns, saturating
   * - 47:28
     - ``tag``
     - window number of the last write, modulo 2\ :sup:`20`
   * - 63:48
     - ``average``
     - utilization average, unsigned 0.16

.. list-table:: ``peak`` (128 x 64, one row per queue, tag shared with ``qstate``)
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``open_depth``
     - peak ``depth`` in the open window
   * - 31:16
     - ``open_sojourn``
     - peak sojourn (16 ns units) in the open window
   * - 47:32
     - ``closed_depth``
     - peak ``depth`` in the last closed window
   * - 63:48
     - ``closed_sojourn``
     - peak sojourn in the last closed window

.. list-table:: ``notify`` (128 x 64, one row per pair of buckets, written under the bit mask)
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 30:0
     - ``time``
     - bits 30:0 of the time stamp of the last notification of bucket 2r
   * - 31
     - ``armed``
     - bucket 2r has notified since reset
   * - 62:32, 63
     - 
     - the same for bucket 2r + 1

The clear value of every row is 0.

Queue state
-----------

Quantities of one descriptor:

* ``stamp``: its time stamp, 32 bits (interface manual, "Time of day").
* ``window`` = ``stamp`` >> W, and its tag c = ``window`` mod 2\ :sup:`20`.
  W is the ``WINDOW`` register, 8 to 12, so a window lasts 256 ns to 4.1 us.
* ``sample`` = (``length`` x ``RECIP[queue[6:4]]``) >> 8, the line time of
  the frame in unsigned 20.8 ns (22 bits).
* ``sojourn``: d = (``stamp`` - ``enq_time``) mod 2\ :sup:`32` read as a
  signed 32-bit number. ``sojourn`` = 0 if d < 0, else min(d >> 4, 0xFFFF).
* k = ``fold_weight`` + 1 of the queue's profile.

Helper functions, all on unsigned integers unless stated:

* util(n) = min(n >> (W - 8), 0xFFFF): the share of the window that a line
  time n fills, unsigned 0.16.
* fold(a, u) = a + ((u - a) >>> k), with u - a a 17-bit two's-complement
  number and >>> the arithmetic shift (rounding toward minus infinity). The
  result lies between a and u, so it needs no saturation.
* F\ :sub:`k`\ (m) = floor(2\ :sup:`16` x (2\ :sup:`k` - 1)\ :sup:`m` /
  2\ :sup:`km`) for 1 <= m <= 255, and 0 for m >= 256. The table of
  F\ :sub:`k` for k = 1 to 4 is computed exactly with integers.
* decay(a, m) = (a x F\ :sub:`k`\ (m)) >> 16: the average after m empty
  windows. For m = 1 this equals fold(a, 0).

Row read from the SRAM (S3). Let N = (c - ``tag``) mod 2\ :sup:`20`.

* N = 0 or N = 1: the row goes on as read.
* N >= 2: the last written window is closed and N - 1 empty windows
  followed. The row goes on as ``count`` = 0, ``tag`` = c, ``average`` =
  decay(fold(``average``, util(``count``)), min(N - 1, 256)), and the
  ``peak`` row as all zeros.

Forwarding (S3, S4). The rows that a descriptor uses are those written by
the last earlier descriptor of its queue. When that descriptor was presented
in one of the three cycles before this one, its written rows (``qstate`` and
``peak``) are used as written, with no decay. Otherwise they are taken as a
row read from the SRAM, with the rule above. The two differ only after the
time of day is loaded.

Update (S4), on the row chosen above, with ``depth`` and ``sojourn`` of the
descriptor:

.. list-table::
   :header-rows: 1

   * - Row ``tag``
     - ``count``
     - ``average``
     - ``peak`` row
   * - equal to c
     - min(``count`` + ``sample``, 2\ :sup:`28` - 1)
     - unchanged
     - open fields take the maximum with the descriptor's; closed fields
       unchanged
   * - any other value
     - ``sample``
     - fold(``average``, util(``count``))
     - closed fields take the open ones; open fields take the descriptor's

The written ``tag`` is c. The descriptor's utilization is the written
``average``, and its ``peak_depth`` telemetry is the written
``closed_depth``. The fold order of the second row (close the old window
with its own count, then decay the empty ones) makes a queue that was busy
and then idle for many windows read close to 0, and not the weight of its
last busy window.

A row whose tag lies ahead of c, which happens only after the time of day is
loaded backwards, gives a large N and decays to 0. A row idle for a
multiple of 2\ :sup:`20` windows (0.27 s at W = 8) aliases to a small N and
keeps its old average. Both are accepted.

``MON_QUEUE``: a descriptor whose queue equals ``MON_QUEUE`` writes its
``peak`` row also to the monitor register, which the ring reads.

Rate level and marking
----------------------

With the descriptor's profile (fields as in the interface manual), its
``depth``, ``sojourn`` and utilization u (16 bits):

* depth term = (``depth`` - ``depth_threshold``) >> ``depth_shift`` if
  ``depth`` > ``depth_threshold``, else 0.
* sojourn term and utilization term alike, with ``sojourn`` against
  ``sojourn_threshold`` and u against ``utilization_target``.
* level = min(depth term + sojourn term + utilization term,
  ``max_level``).

The draw generator is a 32-bit Galois LFSR. Its next state is
(s >> 1) XOR (0x80200003 if s[0] = 1, else 0). A core reset sets
s = 0x1D872B41 XOR (``port_index`` << 29). A write of value v to ``SEED``
sets s = v XOR (``port_index`` << 29), or 1 where that is 0. Each accepted
descriptor, in order, draws r = s[7:0] and then advances s once. A seed
write in the cycle of a draw takes effect after that draw's advance. The
descriptor is marked when r < level, so level 0 never marks.

Notification
------------

A marked descriptor is a notification candidate. Its bucket is
``flow_hash[7:0] XOR flow_hash[15:8]``, and the state of the bucket is
(``armed``, ``time``) in ``notify`` row bucket >> 1, half bucket[0].  The
state used is the one written by the last earlier notification of the
bucket, however recent.

* The candidate is due if ``armed`` = 0, or if
  (``stamp`` - ``time``) mod 2\ :sup:`31` >= ``pace_interval`` x 32.
* A due candidate is sent if the partition holds a credit. It writes
  (``armed`` = 1, ``time`` = ``stamp[30:0]``) to its bucket, takes a
  credit, and sends a feedback descriptor.
* A due candidate without a credit is held back. The bucket state is not
  written, so the bucket's next candidate tries again, and ``HELD`` counts
  it.
* A candidate that is not due changes nothing.

Each partition starts with 8 credits after the core reset, one for each
entry of its FIFO in the hub. It takes one per feedback descriptor and gets
one back per cycle in which ``fb_credit`` is high, which the hub raises for
each entry that it frees. A partition therefore never has more
feedback descriptors in the hub than the FIFO holds.

Register access
---------------

Each partition and the hub have a ring node in the ring domain and a
register block in the core domain. A node that is addressed holds the
request, raises ``req`` toward the core domain and keeps the address, write
flag and data stable. The register block sees ``req`` through a two-flop
synchronizer, performs the access in one cycle, keeps its read data and
status stable and raises ``ack``. The node sees ``ack`` through a two-flop
synchronizer, takes the response, lowers ``req``, and starts no new request
until it sees ``ack`` low. The block lowers ``ack`` when it sees ``req``
low. After its own reset the block acts only on a ``req`` that it has
first seen low.

The node compares the packet's station with ``port_index`` + 1. The strap is
static, so it is read in the ring domain without a synchronizer. The node
also synchronizes its core domain's reset. While that flag is
high, requests are answered with status 2. When it rises while ``req`` is
high, the node lowers ``req`` and answers with status 2 at once.

A register wider than 32 bits is written through a staging register and
takes all its bits at the write of its last word, so the pipeline never sees
half a profile and the time of day never half a value.

Hub
---

Time of day. The counter is unsigned 48.32 ns and adds the 8.32 increment
in every ``core_clk`` cycle. A load from the ring replaces the counter in
one cycle, without that cycle's increment. The ns bits 31:0 go to every
partition through one register in the hub and one at the partition input,
so all partitions see the same value in the same cycle. The 32-bit fraction
keeps the error of the reset increment below 0.03 ns per second, so the
counter need not be trimmed.

Ring controller. It forwards, claims and answers packets as the interface
manual gives. A claimed request for station 0 goes to the hub's own node,
and one for station s (1 to 8) enters the partition chain, which runs from
the hub through partitions 0 to 7 and back, one register per partition. A
node forwards every packet that is not addressed to it (``station`` =
``port_index`` + 1), and replaces an addressed request by its response. The
response reaches the controller, which sends it in the first cycle in which
no forwarded packet leaves, holding it meanwhile in a one-entry buffer.

Feedback merge. Each partition's feedback enters its own 8-entry FIFO, of
which the oldest entry is held in a head register, so the arbiter selects
among eight registered heads. A round-robin arbiter moves one entry per
cycle from the heads into a 2-entry output buffer while that buffer has
room. A credit reaches the partition's count three cycles after its entry
leaves the head. It starts from the
partition after the one last served. ``fb_ready`` reaches the output
buffer and the full flag's copies, one beside each FIFO, which decide the
FIFOs' pops. Each entry that leaves a FIFO returns a credit to its
partition.

Port budgets
------------

The top's budgets are those of the requirements. Each partition's budgets
follow from them, with the top's share of each path taken out.

.. list-table::
   :header-rows: 1

   * - Path
     - Top budget
     - Top's share
     - Partition budget
   * - ``deq_*`` port to S0
     - 425 ps input delay, 488 ps left
     - 40 ps: one buffer and the side channel
     - 465 ps input delay
   * - S11 to ``fwd_*`` port
     - 375 ps output delay, 538 ps left
     - 40 ps: one buffer and the side channel
     - 415 ps output delay
   * - ``fb_*`` between partition and hub, ``fb_credit``, ``tod_ns``,
       ``core_rst``, ``port_index``
     - one cycle, hub register to partition register
     - up to three partition heights on M7 with repeaters
     - 550 ps input or output delay at the face edge
   * - hub merge to ``fb_*`` port, ``fb_ready`` to the output buffer
     - 470 ps, 443 ps left
     - all
     -
   * - ring chain and ``ring_rst``
     - 5 ns each way at the north edge
     - the hub's register at each end
     - 5 ns input or output delay on ``ring_clk``
   * - scan in ``shift``
     - 2.5 ns each way
     - the hub's segment
     - 2.5 ns

Every partition path into or out of a port starts or ends at a register next
to its pin. With the 28 ps of setup uncertainty, the partition keeps
363.2 ps of its cycle behind a face-edge budget of 550 ps, for its port
buffer, the wire to the register and the register's setup.

A face edge lies at most three partition heights and three channels from
the hub band (3 x 44.28 + 3.00 + 6.30 + 3.50 = 145.6 um, for the pair
channels of partitions 0 and 1 and of 6 and 7). The top crosses the
partitions on M7 and puts a repeater (BUFx4f) in every pair channel that a
net crosses, and one beside a partition's output pin whenever a load lies
beyond that pin's channel. The channels between pairs hold no pins and take
no repeater, since one repeater there for every passing bus crowded them
(run 015). No wire between two cells then runs longer than two partition
pitches (98.1 um) plus its travel along the channel. At the platform's M7
figures (12.5 ohm and 0.147 fF per um), such a segment would be 1.23 kohm
and 14.4 fF, about 9 ps of wire and 30 to 40 ps of repeater delay at SS,
with a slew well under the limit. Extracted, the routed segments are
larger: the 95.9 um segment from ``repeater_1482`` to ``repeater_1481``
measured 4.55 kohm and 35.4 fF (run 015, after the first ECO round), and
with BUFx4f drivers about 40 segments reached 0.27 to 0.34 ns of slew at
SS, two of them over the 0.32 ns limit. The second ECO round therefore
sizes up each planned repeater whose load sees more than 0.304 ns (95% of
the limit), up to BUFx12f. A chain ends at the hub band, whose cells the
placer puts next to the channel that the net arrives by, so the longest
path, feedback from partitions 0 and 1, has two repeaters (three up to run
014). The cycle is shared as follows
on that path, from the figures of run 012's flat timing.

.. list-table::
   :header-rows: 1

   * - Item
     - ps at SS
   * - hub register, clock to output
     - 70
   * - hub registers' clock after the partitions' (latest hub register
       against the partitions' mean)
     - 48
   * - three repeaters and the M7 wire between them
     - 125
   * - travel along the channels and the hub band, up to half the width
     - 65
   * - top's share
     - 308
   * - margin of the top within 550 ps
     - 242
   * - partition's share: port buffer, one repeater inside the partition
       and the register's setup
     - 133
   * - margin of the partition within 363.2 ps, for the spread of its port
       registers' clocks (47.1 ps at most) and its hold cells
     - 230

The outputs (``fb_valid``, ``fb_desc``) take the same items in the other
order. The top delivers every face-edge input through a repeater or a hub
cell that its own repair sizes for the slew limit.

Floorplan
---------

The die is a rectangle 1.8 times as tall as wide. The eight partitions are
stacked from north to south and span the width between two side channels of
4 um, which hold the top's port buffers. The hub band lies across the full
width between partitions 3 and 4. Partitions 0, 2, 4 and 6 stand at R0 with
their face edge south, and 1, 3, 5 and 7 are mirrored about the x axis, so
each pair shares the channel between its face edges. The channels between
pairs hold the middle nodes of the clock tree. Descriptors
enter on the west edge beside their partition, annotated descriptors and
feedback leave on the east edge, and the ring and scan ports are on the north
edge.

The partition is sized at 54% utilization. This sizing utilization is the
area of the standard cells and the three SRAMs over the core, and the flow
takes the synthesized cell area for it. The width follows from the top's
width less the side channels, and the height from the area. With 8 profiles
the cells take 4,372 um2 and the three SRAMs 843 um2, which gives a core of
229.7 x 42.1 um and a partition of 231.8 x 44.3 um. The outline was frozen
on this sizing in release 1.0. From release 1.1 on, both levels read the
die, the rows, the macros' places and every pin by value from a
pins-and-outline file (``flow/cng_port/outline_pins.def`` and
``flow/cng_top/outline_pins.def``), generated from release 1.0's final
layout by ``scripts/outline_pins.py``, so that no change of the cell area
can move the outline by a site. Sign-off's frozen table of each level
compares the layout with that file (outline, pins and pin order). At placement the figure is 53.7% (run 009): 4,302 um2 of
cells, 47 um2 of taps and 843 um2 of SRAMs in a core of 9,673 um2. Over the
rows alone, which are the core less the SRAMs and their 2 um halos
(8,353 um2), the cells and taps fill 52.1%. In release 1.1 the spare
clusters add 312 cells of 45.1 um2 (0.47 points), so the placed figure is
54.2% and sign-off measures the final database at 60.5% (run 020). The
spare share of 1.0% is counted against the 27,616 logic cells of
synthesis.

The clock tree, hold repair, wire repair and the port buffers then add
cells in the same outline, so the final database is at 61.2% (run 009):

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells added
     - Area (um2)
     - Utilization (points)
   * - clock tree (``clkbuf*``, ``clkload*``, ``delaybuf*``)
     - 1,388
     - 286.3
     - 2.96
   * - hold cells (``hold*``)
     - 2,972
     - 303.3
     - 3.14
   * - repeaters (``wire*``, ``max_length*``, ``load_slew*``)
     - 633
     - 114.3
     - 1.18
   * - port buffers (``port_buffer_*``)
     - 211
     - 15.6
     - 0.16
   * - timing repair (``rebuffer*`` and resized cells)
     - 60
     - 5.6
     - 0.06
   * - tie cells and taps
     - 0
     - 0
     - 0
   * - total, 53.7% at placement to 61.2%
     - 5,264
     - 725.1
     - 7.50

The project's utilization check holds the sizing figure of the placed
database at 54% within 3 points and reports the final figure beside it,
with its growth by cause.

The SRAMs (8.36 x 33.6 um) stand flush with the back edge and leave a
strip of about 8.5 um along the face edge for the face-edge registers.
``qstate`` (mirrored, pins east) and ``peak`` (pins west) face
each other across the queue-state update, at about a quarter of the width,
and ``notify`` stands at about 60% with its pins toward the pacing logic.
The SRAMs block M1 to M4, so the descriptor bus passes over them on M6.
Partitions route on M1 to M6.

The hub is sized from its flops (about 8,100 before scan, 3,450 um2 of
cells) at about 50% in a band of 30 um across the width. The top's own
cells, the hub and the buffers in the channels, take 4,137 um2 at placement
(run 010) and 4,834 um2 in the final database (run 012). The die height is
then eight partitions, the hub and ten channels, under the 12 um limit,
in a die of 239.9 x 432.0 um. Each pair of partitions faces one channel,
which holds the pins of both and the repeaters of every bus that passes
it, so the channels are not equal.

.. list-table::
   :header-rows: 1

   * - Channel
     - Height
     - Holds
   * - die edge (2)
     - 4.78 um
     - the scan ports' buffers and supply rails
   * - pair channel (4)
     - 6.30 um
     - two partitions' face pins, port buffers, repeaters, clock leaves
   * - between pairs (2)
     - 3.00 um
     - one clock node
   * - beside the hub (2)
     - 3.50 um
     - hub cells (inside the hub's fence)

With ten equal channels of 4.78 um, global routing left 511 cells of
overflow on M6 in the pair channel of partitions 2 and 3, and the router
its last 16 violations there (run 014). An edge strip narrower than
4.78 um crosses no M8 strap of one supply, and the grid generator stops
there, so the edges keep their height. The rows and taps keep 0.54 um
from the partitions, so a pair channel has 19 rows and a channel between
pairs 7. The top routes on M1 to M7 and crosses the partitions on M7 only.

Clocks and power
----------------

Each partition's clock pins are at the centre of its face edge, and its own
tree is built from there. A root buffer (BUFx24) at the pin drives a trunk
to two branch buffers (BUFx16f) at mid-height in the middle of each half,
clear of the SRAMs' halos, and every register and clock gate joins the
branch of its half. The 21 clock gates with more than 49 registers (the
pipeline stages', the profile banks' and the feedback's) hang directly on
their branch, and the tree builder fills in the rest below the branches.
Gates and free registers whose mean arrival comes early get BUFx2 stages
ahead of their clock input, so every group's mean lies within about 26 ps
of the partition's. The SRAMs take their clock from their half's branch,
about 75 ps ahead of their registers, which covers the SRAM's hold on its
inputs. The mean register arrival is 267 ps at SS and no port register
lies further than 24.0 ps from the port registers' mean at SS, sign-off's
port-register skew, whose limit is 47.1 ps (run 014), against 353 ps and
54.9 ps with the builder's own tree (run 012). The top's tree balances the hub to that
mean, which it reads from the latency files of the partition's extracted
views (252.6 ps at SS and 155.5 ps at FF with the clock pin driven ideally,
run 017), so a shorter partition tree also shortens the top's and the on-chip
variation charged on it. The top's ``core_clk`` tree runs from the west
edge to the centre of the hub, then as a balanced one-dimensional H-tree on
M7 with nodes in the hub, in the channels between pairs and in the pair
channels, so every partition clock pin is at the same depth and wire length.
The hub's flops are balanced to the partitions' insertion delay.
``ring_clk`` follows the same route with its own buffers. Flops and the
clock tree are LVT.

Hold is repaired with these margins beyond the 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Paths
     - Margin
     - Reason
   * - inside the partition
     - 8 ps
     - flat timing reads hold inside a partition a few picoseconds worse
       than the partition alone
   * - inside the hub
     - 10 ps
     - the flow's estimate against sign-off's extraction
   * - partition outputs into the hub
     - 10 ps, with the partitions' clock-to-output derated to 0.85 in
       place of 0.95 (about 14 ps more at FF)
     - sign-off read the feedback into the hub FIFOs 11.9 ps short where
       the flow had read 10 ps to spare (run 012)
   * - hub to ``fb_valid`` and ``fb_desc``
     - 10 ps and 35 ps more
     - flat timing references these ports to a partition register some
       40 ps later at FF than the hub register that the top's reference
       pin stands on (``fb_desc[28]``: -2.0 ps flat, +37.7 ps at the top,
       run 014). The cause was the partition's timing views, which held no
       wire, so the hub was balanced to too short a partition tree (run
       017); the margin stays until a run shows that it is not needed

A single margin of 25 ps at the top put 8,551 hold buffers on the hub's
own paths at the clock tree stage (run 014). With the margins above the
top's final database of run 015's trial c holds 929 hold cells, 548 of
them from the clock tree stage.

The partition grid has M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top has the same rails and straps in its
channels and hub, M7 straps that land on the partitions' pins, and M8 and M9
straps fed from the bump sites. The static drop limit of 2.5% per rail is
split as 0.5% inside the partition and 2.0% at the top, since the two add,
and each SRAM is taken at 3 mW.

The top grid is sized from the bump array and the current. The top draws
184.2 mW at TT (181.0 mW of it in the partitions, each SRAM's 3 mW
included, run 012), or 263 mA per rail at 0.7 V. The pads are 16 um wide
at a 41.6 um pitch (eight strap pairs, so every pad meets the straps
alike), ten rows of
six centred on the die, with the rails alternating along rows and
columns, so each rail has 30 pads of about 8.8 mA. The top's share of the
limit is 14.0 mV per rail. Sign-off takes M7 to M9 at 0.401 ohm a square.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch of a VSS and VDD pair (um)
     - Share of the layer per rail
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 5.2
     - 31%
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 5.2
     - 31%
   * - M7
     - vertical
     - 0.544
     - 0.096
     - 10.8
     - 5%

M8 and M9 carry no signal, so their straps are as wide and as close as the
kit allows: a strap of 1 um or more needs 1.0 um to its neighbour, and no
M8 wire may be wider than 2.0 um. Each rail then covers 31% of each
layer, and one rail's sheet resistance on one layer is 1.3 ohm a square.
Every pad spans at least three straps of its rail, so no strap carries more
than 3 mA from a pad.

Sign-off takes each partition's current (about 32 mA per rail) at the
middle of each of its eight M6 pins per rail. A pin is 0.288 um wide, or
1.32 ohm per um, so the distance along the pin to the nearest M7 strap
dominates the drop. A VSS and a VDD strap of 0.544 um therefore straddle
each partition's centre line, 0.32 um to either side, and the other pairs
follow at 10.8 um across the die. The channels and the hub use the same
columns, so each column is one strap from the southern partition to the
northern one, and power takes one pair in each 10.8 um of M7, which leaves
the rest to the top's routes over the partitions.

.. list-table::
   :header-rows: 1

   * - Cut layer
     - Crossing (um)
     - Cut pitch (um)
     - Cuts
   * - V6 (M6 pin to M7)
     - 0.544 x 0.288
     - 0.078
     - 28
   * - V7 (M7 to M8)
     - 0.544 x 1.6
     - 0.078
     - 147
   * - V8 (M8 to M9)
     - 1.6 x 1.6
     - 0.114
     - 196

A cut pitch of 0.078 um keeps V6 cuts 46 nm apart (the rule is 34 nm)
and V7 cuts at their rule of 46 nm, and the V8 pitch of 0.114 um keeps the
M8 to M9 vias within the V8 rules. The width limit of 2.0 um is M8's.
Where a partition's M7 strap ends a few nanometres inside an M8 strap,
the grid generator still places a one-row V7 array whose cuts stand
outside M8 (20 markers of V7.AUX.1 at partition 7, run 014). Every supply
via from M7 up must lie inside a strap of its net on both of its layers,
and the floorplan removes the others (21 in run 015).

Test
----

Every flop but the two of each reset synchronizer is a scan flop, and chains
never mix clocks. Each partition has chains 0 to 2 on ``core_clk`` and chain
3 on ``ring_clk``, stitched by location and taking the flops behind one
clock gate in a row. The top's chain k runs through the hub's segment and
then chain k of partitions 7 down to 0, so that it ends in partition 0 next
to the test pins on the north edge (the order was 0 to 7 until flat timing
of the placed top read the path from partition 7 to ``scan_out_1`` 75.9 ps
over its functional budget). No chain ends on a
synchronizer's first stage. Clock gates are ICG cells whose test enable is
``scan_en``. The profile banks, the queue map, the FIFO entries and the
pipeline's data registers are gated.

Kit update
----------

After sign-off the kit update removes every AOI and OAI cell with six or more
inputs and the smallest-drive SLVT buffer, found from Liberty, and raises the
unit capacitance of M2 to M6 by 8% in the flow's RC settings and in the
extraction rules that sign-off reads. It is applied by script from the
installed kit at build time and taken as an ECO on the signed databases. The
ECO keeps the partition outline, pins, SRAM placement and latency, replaces
every banned instance and then repairs timing and electrical misses at the
new capacitance. The signed design keeps setup margin at SS and free area
near the critical logic for it.

Spare cells
-----------

A metal-only ECO can only rewire cells that are already placed. Both levels
therefore carry clusters of spare cells, each instance named
``spare_NN_KIND`` (``NN`` the cluster's number). The content follows from the
changes that this block is most likely to need after the masks are cut:

.. list-table::
   :header-rows: 1

   * - Likely change
     - Cells it takes
   * - a changed compare or enable in the rate-level, draw or pacing logic
     - XOR2 for an equal bit, NAND2, NOR2, AND2 and OR2 to combine terms,
       an inverter for polarity
   * - a changed field of the feedback or telemetry word
     - AOI22 and an inverter for each bit of a two-way select, OAI22 for its
       dual, a strong buffer (BUFx8) for the wire to the east edge
   * - one more state bit
     - a flop, with AOI22 and an inverter for its hold path

Each cluster holds two inverters (INVx2), NAND2x1, NOR2x1, AOI22x1, OAI22x1,
XOR2x1, AND2x2, OR2x2, BUFx8, two scan flops (SDFHx1, LVT) and its own tie
cell (TIELOx1). Every cell is RVT or LVT and of a kind that the kit update
keeps. A cluster takes two rows of about 4 um, its cells a site apart so that
each pin keeps an access point.

The gates' inputs are tied low through the cluster's tie cell and their
outputs are open. Gates and tie cell are fixed, dont_touch and left out of
repair. The flops are clocked, scanned and not dont_touch, because a
dont_touch flop stops the clock tree builder and a flop that is on no chain
fails the scan checks, and because a spare flop must already be a scan
flop (a metal-only ECO cannot change a cell's type). Each flop's clock
pin joins its clock's net before the tree is built, so the tree builder
hangs it on the nearest leaf, and the chain stitcher takes it into that
clock's chains by location. Its D is tied low. A cluster within 20 um of a
``ring_clk`` register carries its second flop on ``ring_clk``, and every
other spare flop is on ``core_clk``. The spares are created after the first
global placement, at the free place nearest to each point of a grid, and
before the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Level
     - Area covered
     - Clusters
     - Spare cells (ties aside)
     - Share of logic cells
   * - ``cng_port``
     - the cell rows, 2 x 12 grid (19.1 x 21.1 um)
     - 24
     - 288
     - 1.0% of 27,616
   * - ``cng_top``
     - the hub band only, 2 x 10 grid (24.0 x 15.0 um)
     - 20
     - 240
     - 1.4% of 17,461

In the partition, no cell site lies more than 20 um from a cluster's centre,
and the flow stops if one does. Its rows outside the SRAM halos
(8,353 um2) hold one cluster for each 348 um2, and the top's hub band
(7,194 um2) holds 20 clusters at that density. The pair channels of the
top hold none, because their rows carry the top's most crowded global
routes. Spare cells count in the cell figures and in the measured
utilization, and never in the floorplan's sizing, which is taken by value.

Metal-only ECOs
---------------

A change of function after the kit update is made on the signed databases
of ``cng_port_eco`` and ``cng_top_eco`` without touching the base layers.
The RTL and testbench changes are a patch in ``eco/``, which make applies to
a copy of the sources. The patched RTL is synthesized, and the changed logic
is mapped onto named spare cells by script, since no tool computes a
functional patch. The stage then applies the connections, routes only the
nets that it touched, extracts, times and checks slew, and stops on any
miss. It places, moves, resizes and removes no cell and leaves the fill
alone, so that the base layers stay as signed. The patched netlist is the
reference for equivalence, and sign-off holds the base layers, the outline
and the pins to the kit-updated database.

RTL freeze
----------

The RTL is frozen as of commit 46e0b7a. Any later change to ``rtl/`` must
be justified by a sign-off report, a review finding or a failing test, and
its commit message and run record must name that report, finding or test.
From the freeze on, line and branch coverage are part of the landing
suite at both levels.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The merge keeps one copy of its output buffer's full flag for each
       FIFO's pop (``pop_full_q``), next to that FIFO. Each copy follows
       the same next-state rule from its own value, so the behaviour at the
       ports is unchanged.
     - Run 012's sign-off: setup -66.7 ps at SS on 15 endpoints, from the
       one full flag through weak placement buffers across the hub band to
       all eight FIFOs' read slots.
