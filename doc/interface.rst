Pongola-CNG interface
=====================

This manual gives everything that is seen at the ports and registers of
``cng_top`` and of its partition ``cng_port``. The arithmetic behind the
outputs is defined in the specification (Pongola-CNG specification, sections
"Queue state", "Rate level and marking" and "Notification"). Bit 0 is the
least significant bit of every field, and fields are listed from bit 0
upwards.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 941.176 ps (1.0625 GHz) in ``func``, 10 ns in ``shift``.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``core_clk``. It may
       stop while ``core_rst_n`` is high.
   * - ``core_rst_n``
     - in
     - Core-domain reset, active low, asserted asynchronously. Minimum
       length 160 ``core_clk`` cycles with ``core_clk`` and ``ring_clk``
       running.
   * - ``ring_rst_n``
     - in
     - Ring-domain reset, active low, asserted asynchronously. Minimum
       length 8 ``ring_clk`` cycles with ``ring_clk`` running.

Number the ``core_clk`` cycles so that cycle 0 ends with the first rising
edge at which ``core_rst_n`` is sampled high. The block accepts descriptors
presented in cycle 4 and later, and drops every descriptor presented
earlier. The ring domain counts ``ring_clk`` cycles from ``ring_rst_n``
in the same way. It takes packets presented on ``ring_in`` in ring cycle 4
and later, and drops every packet presented earlier.
``fwd_valid_<p>`` and ``fb_valid`` are low from the third ``core_clk`` cycle
after ``core_rst_n`` falls until valid descriptors flow again, and
``ring_out_valid`` is low from the third ``ring_clk`` cycle after
``ring_rst_n`` falls until the ring reset ends.

Dequeue descriptors (west edge)
-------------------------------

Each port ``p`` (0 to 7) takes one descriptor per ``core_clk`` cycle,
qualified by ``deq_valid_<p>``. There is no backpressure. Input delay budget
is 425 ps.

.. list-table:: Dequeue descriptor ``deq_desc_<p>[111:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 6:0
     - ``queue``
     - queue number. Bits 6:4 give the breakout port, bits 3:0 the queue
       within it.
   * - 22:7
     - ``flow_hash``
     - flow hash
   * - 36:23
     - ``length``
     - frame length in bytes, unsigned
   * - 52:37
     - ``depth``
     - queue depth in 64-byte cells, unsigned
   * - 84:53
     - ``enq_time``
     - enqueue time in ns, low 32 bits of the time of day
   * - 86:85
     - ``ecn``
     - ECN field of the packet
   * - 111:87
     - ``handle``
     - opaque, forwarded unchanged

Annotated descriptors (east edge)
---------------------------------

A descriptor presented on ``deq_*_<p>`` in ``core_clk`` cycle c leaves on
``fwd_*_<p>`` in cycle c + 12. The latency is the same for every port and
every traffic pattern. Output delay budget is 375 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Content
   * - ``fwd_valid_<p>``
     - 1
     - the descriptor is valid
   * - ``fwd_desc_<p>``
     - 112
     - the dequeue descriptor. When ``fwd_mark_<p>`` is 1 and ``ecn`` is
       01 or 10, ``ecn`` is set to 11. Every other bit is unchanged.
   * - ``fwd_mark_<p>``
     - 1
     - the descriptor was selected for marking
   * - ``fwd_telem_<p>``
     - 64
     - telemetry, below

.. list-table:: Telemetry ``fwd_telem_<p>[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 15:0
     - ``depth``
     - ``depth`` of the descriptor
   * - 31:16
     - ``sojourn``
     - sojourn time in units of 16 ns, saturated at 0xFFFF
   * - 39:32
     - ``utilization``
     - bits 15:8 of the queue's utilization average after this descriptor
   * - 47:40
     - ``level``
     - rate level
   * - 63:48
     - ``peak_depth``
     - peak ``depth`` of the queue in the last closed window

``fwd_desc_<p>``, ``fwd_mark_<p>`` and ``fwd_telem_<p>`` are undefined
while ``fwd_valid_<p>`` is low.

Feedback (east edge, at the hub)
--------------------------------

``fb_valid``, ``fb_desc[95:0]`` and ``fb_ready`` form a valid/ready
interface. A descriptor is transferred in a cycle in which both
``fb_valid`` and ``fb_ready`` are high. While ``fb_valid`` is high and
``fb_ready`` is low, ``fb_valid`` stays high and ``fb_desc`` is unchanged.
Input and output delay budgets are 470 ps.

.. list-table:: Feedback descriptor ``fb_desc[95:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 3:0
     - ``type``
     - 0x1, congestion notification
   * - 6:4
     - ``port``
     - partition that sent it (0 to 7)
   * - 13:7
     - ``queue``
     - ``queue`` of the descriptor
   * - 21:14
     - ``bucket``
     - flow bucket, ``flow_hash[7:0] XOR flow_hash[15:8]``
   * - 29:22
     - ``level``
     - rate level
   * - 37:30
     - ``utilization``
     - as in the telemetry
   * - 53:38
     - ``depth``
     - ``depth`` of the descriptor
   * - 85:54
     - ``timestamp``
     - time stamp of the descriptor in ns (see "Time of day")
   * - 95:86
     - ``sequence``
     - per-partition count of feedback descriptors, from 0 after the core
       reset, wrapping at 1024

Feedback descriptors of one partition leave in the order of their
descriptors. Those of different partitions are merged round-robin, one per
transfer, over the partitions that have one waiting. None is ever lost: a
partition whose eight hub entries are all taken holds its next notification
back (see the specification, section "Notification") and counts it.

Register ring (north edge)
--------------------------

The ring runs on ``ring_clk``. Input and output delay budgets are 5 ns.
``ring_in_valid`` qualifies ``ring_in_data[55:0]`` and ``ring_out_valid``
qualifies ``ring_out_data[55:0]``. Both carry one packet per cycle.

.. list-table:: Ring packet
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31:0
     - ``data``
     - write data, or read data in a response
   * - 43:32
     - ``address``
     - register word address within the station
   * - 47:44
     - ``station``
     - 0 for the hub, 1 to 8 for partitions 0 to 7
   * - 51:48
     - ``hops``
     - stations still to pass before this one is addressed
   * - 52
     - ``write``
     - 1 for a write, 0 for a read
   * - 53
     - ``response``
     - 0 for a request, 1 for a response
   * - 55:54
     - ``status``
     - in a response: 0 done, 1 refused (unmapped address, read-only
       register or value out of range), 2 core domain in reset, 3 busy.
       0 in a request.

A packet on ``ring_in`` in cycle t leaves on ``ring_out`` in cycle t + 1
unless Pongola-CNG claims it. It is forwarded unchanged if it is a
response, and with ``hops`` decremented if it is a request with ``hops``
above 0. A request with ``hops`` = 0 is claimed and leaves no packet in
cycle t + 1.

A claimed request is answered by exactly one response packet on
``ring_out``, with ``address``, ``station``, ``hops`` and ``write`` copied
from the request, ``response`` = 1, and ``data`` set to the read data for a
done read and to the request's ``data`` otherwise. The response leaves in
the first cycle in which no forwarded packet leaves, from cycle t + 8 for
the hub and t + 17 for a partition for a request that is claimed in cycle t
and reaches its station (status 0, or 1 from the station), for every
register.

.. list-table:: Outcome of a claimed request
   :header-rows: 1

   * - Case
     - Response status
   * - ``station`` above 8
     - 1, at once
   * - another request, not answered at once, still unanswered
     - 3, at once; the earlier request is answered as usual
   * - the core domain of the station is in reset, or enters reset before
       the access is done
     - 2
   * - address unmapped, write to a read-only register, or value out of
       range
     - 1, no register changes
   * - otherwise
     - 0

The first row that applies gives the status. A request is unanswered until
its response leaves on ``ring_out``. A request claimed in the cycle in which
that response leaves is not refused. An at-once response leaves in the
cycle after its claim or, when a waiting response leaves in that cycle, in
the next cycle in which no forwarded packet leaves.

A request that reaches its station within 4 ``ring_clk`` cycles after that
station's core reset ends may be answered with status 2 or performed. A
request claimed while the ring domain is in reset, or in flight when the
ring reset is asserted, is dropped without a response. A request in flight
when the core or ring reset is asserted may or may not take effect, a
read's capture included. The access to a core register takes place in one
``core_clk`` cycle between the claim and the response, or between the claim
and the end of the reset for a request that is dropped, and registers
written by one request are seen by every descriptor that reaches them after
that cycle.

Partition registers (stations 1 to 8)
-------------------------------------

Addresses are word addresses. Unlisted addresses are refused. Bits that a
register does not hold read as 0 and are ignored when written, and a range
check looks only at the bits held. ``NUM_PROFILES`` is 8.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``INFO``
     - RO
     - see content
     - bits 2:0 ``port_index``, bits 13:8 ``NUM_PROFILES``
   * - 0x001
     - ``WINDOW``
     - RW
     - 10
     - bits 3:0 window exponent W, 8 to 12. Other values are refused.
   * - 0x002
     - ``SEED``
     - RW
     - 0x1D872B41
     - draw seed. A write reloads the draw generator.
   * - 0x003
     - ``MON_QUEUE``
     - RW
     - 0
     - bits 6:0 queue whose ``peak`` row is captured
   * - 0x004
     - ``MON_PEAK_LO``
     - RO
     - 0
     - captured ``peak`` row bits 31:0; a read captures bits 63:32 for
       ``MON_PEAK_HI``
   * - 0x005
     - ``MON_PEAK_HI``
     - RO
     - 0
     - captured ``peak`` row bits 63:32, as of the last ``MON_PEAK_LO`` read
   * - 0x010 + b
     - ``RECIP[b]``
     - RW
     - 5243
     - bits 15:0 line time of breakout port b (0 to 7) per byte, unsigned
       0.16 ns. 5243 is 100 Gb/s.
   * - 0x020, 0x021
     - ``DESC_LO``, ``DESC_HI``
     - RO
     - 0
     - accepted descriptors
   * - 0x022, 0x023
     - ``MARK_LO``, ``MARK_HI``
     - RO
     - 0
     - descriptors forwarded with ``fwd_mark`` = 1
   * - 0x024, 0x025
     - ``NOTIFY_LO``, ``NOTIFY_HI``
     - RO
     - 0
     - feedback descriptors sent
   * - 0x026, 0x027
     - ``HELD_LO``, ``HELD_HI``
     - RO
     - 0
     - notifications held back for lack of credit
   * - 0x100 + q
     - ``QMAP[q]``
     - RW
     - 0
     - bits 4:0 profile of queue q (0 to 127). Values of ``NUM_PROFILES``
       or above are refused.
   * - 0x200 + 4p + k
     - ``PROFILE[p].WORD[k]``
     - RW
     - see below
     - profile p (0 to ``NUM_PROFILES`` - 1), word k (0 to 2). Other p
       and k = 3 are refused.

Statistics counters are 48 bits wide and wrap. The ``_LO`` word returns bits
31:0 and captures bits 47:32, which the ``_HI`` word then returns. A counter
read in a cycle in which it also counts returns either value. Statistics,
like every partition register, are cleared only by the core reset.

.. list-table:: Profile words
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset
     - Content
   * - 0
     - 15:0
     - ``depth_threshold``
     - 0xFFFF
     - 64-byte cells
   * - 0
     - 31:16
     - ``sojourn_threshold``
     - 0xFFFF
     - 16 ns units
   * - 1
     - 15:0
     - ``utilization_target``
     - 0xFFFF
     - unsigned 0.16
   * - 1
     - 19:16
     - ``depth_shift``
     - 0
     - weight of the depth term, 2 to the minus this
   * - 1
     - 23:20
     - ``sojourn_shift``
     - 0
     - weight of the sojourn term
   * - 1
     - 27:24
     - ``utilization_shift``
     - 0
     - weight of the utilization term
   * - 1
     - 29:28
     - ``fold_weight``
     - 2
     - average weight k = ``fold_weight`` + 1 (1 to 4)
   * - 2
     - 7:0
     - ``max_level``
     - 0
     - highest rate level
   * - 2
     - 23:8
     - ``pace_interval``
     - 0
     - least time between notifications of one bucket, 32 ns units

Profile words 0 and 1 are written to one staging register shared by all
profiles. A write to word 2 of profile p loads all three words of profile p
in one cycle, words 0 and 1 from the staging register. The staging register
resets to the reset values of words 0 and 1. A read returns the
loaded profile, not the staging register. Bits 31:30 of word 1 and 31:24
of word 2 read as 0 and are ignored when written. Each descriptor uses
one version of its profile for every step.

Hub registers (station 0)
-------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``INFO``
     - RO
     - 8
     - bits 3:0 number of partitions
   * - 0x001
     - ``TOD_FRAC``
     - RW
     - 0
     - time of day, fraction bits 31:0 (2\ :sup:`-32` ns)
   * - 0x002
     - ``TOD_NS_LO``
     - RW
     - 0
     - time of day, ns bits 31:0
   * - 0x003
     - ``TOD_NS_HI``
     - RW
     - 0
     - time of day, ns bits 47:32 in bits 15:0
   * - 0x004
     - ``INC_FRAC``
     - RW
     - 0xF0F0F0F1
     - increment per ``core_clk`` cycle, fraction bits 31:0
   * - 0x005
     - ``INC_NS``
     - RW
     - 0
     - increment, ns bits 7:0 in bits 7:0
   * - 0x008, 0x009
     - ``FB_LO``, ``FB_HI``
     - RO
     - 0
     - feedback descriptors transferred on ``fb_desc``, 48 bits, wrapping

A read of ``TOD_FRAC`` returns the fraction and captures the ns bits for the
reads of ``TOD_NS_LO`` and ``TOD_NS_HI`` that follow it. Writes to
``TOD_FRAC`` and ``TOD_NS_LO`` go to a staging register. A write to
``TOD_NS_HI`` loads all 80 bits into the counter in one cycle, and that
cycle's increment is lost. ``INC_FRAC`` is staged likewise and loaded with
``INC_NS``. The time-of-day staging register resets to 0 and the increment
staging register to 0xF0F0F0F1. Bits that a hub register does not hold read
as 0 and are ignored when written. Reads of ``INC_FRAC`` and ``INC_NS`` return the loaded value.

Time of day
-----------

The time of day is an unsigned 48.32 fixed-point count of ns (see the
reference "Numbers and Arithmetic", section "Unsigned Fixed-Point"), which
adds the increment at every ``core_clk`` edge once the block is out of
reset. The reset increment 0xF0F0F0F1 is 0.941176471 ns, one cycle of
1.0625 GHz, to within 3 parts in 10\ :sup:`11`.

Every descriptor carries a time stamp, the ns bits 31:0 of the time of day in
the cycle before the one in which it was presented. After a core reset with
no load, the time of day is 0 up to cycle 4 and adds the increment at the
end of every cycle from cycle 4 on, so a descriptor presented in cycle 4 + j
(j = 0, 1, ...) is stamped with bits 31:0 of
floor(max(0, j - 1) x INC / 2\ :sup:`32`), INC being the 48.32 increment. The traffic manager stamps ``enq_time`` from a counter of
its own with the same format and increment, loaded from the same time
reference as this one, so that the two never drift apart.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - descriptors of one queue 1, 2, 3 or more cycles apart
     - each sees the queue state and the ``peak`` row left by the one before
       it, exactly as if descriptors were handled one at a time
   * - notifications of one bucket at any spacing
     - each sees the bucket state left by the last notification of the
       bucket
   * - a profile or ``QMAP`` write while descriptors use it
     - each descriptor uses either the old or the new profile for every
       step, never a mix; which one, for the descriptors near the load
       cycle, is free
   * - ``WINDOW`` or ``RECIP`` written under traffic
     - a descriptor uses one value of each; which one, near the write, is
       free
   * - a ``SEED`` write in the cycle of a draw
     - the draw uses the old state, and the seed takes effect after that
       draw's advance
   * - a ToD load in the cycle of an increment
     - the load wins and that cycle's increment is lost
   * - a statistics read while the counter counts
     - either value is returned, and the ``_HI`` word is the one captured
       with it
   * - a ``MON_QUEUE`` write while descriptors pass, also one that a
       ring reset drops after its access
     - descriptors are monitored under the new queue from the access cycle
       on. Which queue applies to the descriptors near that cycle is free.
   * - a ``MON_PEAK_LO`` read in the cycle of a monitor load
     - either row is returned, and ``MON_PEAK_HI`` is the half captured
       with it
   * - a credit returned in the cycle of a notification
     - both count, so the partition's credit count is unchanged
   * - a ring request to a station whose core reset begins during the
       access
     - status 2, or status 0 if the access was done before the node saw
       the reset; a write may or may not take effect


``scan_en`` selects shift. ``scan_in_<k>`` and ``scan_out_<k>`` (k = 0 to 3)
are the four scan chains: chains 0 to 2 on ``core_clk`` and chain 3 on
``ring_clk``. Each runs through the hub and then partitions 7 to 0, so
that it ends next to the north edge. Shift
scrambles the SRAMs and the ring nodes' registers on chain 3, so a core
reset and a ring reset must both follow shift before functional use. A
ring node left scrambled can hold its request to the partition high and
stop its station. ``scan_en`` is 0 in functional use.

Partition ports
---------------

``cng_port`` has the ports of one slice of the top, with these
differences: ``core_rst`` and ``ring_rst`` are synchronous and active high,
the descriptor ports have no ``_<p>`` suffix, ``fb_valid`` and ``fb_desc``
carry the partition's own feedback with no ready, ``fb_credit`` returns one
credit per cycle in which it is high, ``tod_ns[31:0]`` brings the time of
day and a descriptor is stamped with the ``tod_ns`` of the cycle in which
it is presented, ``port_index[2:0]`` is the strap tied at the top, and
``scan_in[3:0]`` and ``scan_out[3:0]`` are its chain segments. The ring
ports chain the partitions: the hub drives partition 0 and partition 7
returns to the hub.
``cng_port`` drops a descriptor presented in the first cycle in which
``core_rst`` is low and a ring packet presented in the first cycle in which
``ring_rst`` is low, and takes those presented from the next cycle on.
