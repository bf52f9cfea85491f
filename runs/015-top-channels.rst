Run 015: the top rebuilt with unequal channels, repeaters in the pair channels and boundary hold margins
=========================================================================================================

The partition is run 014's (commit 379b96d), unchanged. The top was
rebuilt by ``make`` from its floorplan with ``THREADS=12`` (10 for trial
d's ECO round), three times up
to global routing and then to GDS, with the changes of commit 36732a1 and
the ECO round of commit ca8cc55 (trial d; trial c had only its straight
guides).

Cause and fix
-------------

Run 014's top failed on one slew buffer of the ECO round and left the
router's last 16 violations at the pair channel of partitions 2 and 3,
where global routing had 511 cells of overflow on M6. Three causes were
read from its reports.

* Ten equal channels of 4.78 um gave a pair channel, which holds the face
  pins of two partitions and the repeaters of every bus that passes, the
  same height as a channel between pairs, which holds one clock node.
* The hold margin of 25 ps put 8,551 hold buffers on the hub's own
  register-to-register paths and filled the hub band, so that the ECO
  round's slew buffer on the ToD's ``load_q`` (56 loads) was legalized
  59 um away from its loads.
* The partition grid's M7 straps end 23 nm inside an M8 strap at partition
  7, where pdngen still placed a one-row V7 array whose cuts stand outside
  M8 (the 20 V7.AUX.1 markers).

The channels between pairs now have 3.00 um and those beside the hub
3.50 um, and the pair channels 6.30 um. The die edges keep 4.78 um: at 2.0
to 3.5 um the edge strip crossed no M8 strap of one supply and pdngen
stopped (PDN-0179). The floorplan removes every supply via from M7 up that
does not lie inside straps of its net on both layers (21 removed). Hold is
repaired at 10 ps in the hub, with the partitions' clock-to-output derated
to 0.85 in place of 0.95 during repair and 35 ps more asked of the
feedback port, as derived in the specification.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Repeaters
     - Setup at SS
     - Hold at FF
     - Overflow
     - Where
   * - run 014
     - 2,355 in every channel
     - -8.8 ps
     - -5.8 ps
     - 511 (M6 430)
     - pair channel of partitions 2 and 3
   * - a: unequal channels
     - 2,355 in every channel
     - +15.1 ps
     - +24.6 ps
     - 437 (M6 337)
     - channel between partitions 1 and 2 (3.00 um)
   * - b: no repeater between pairs
     - 1,594
     - +42.2 ps
     - +10.1 ps
     - 180 (M6 148)
     - partition 3's north-east corner, and one ring bus from partition 3
       to partition 4 without a repeater in the hub
   * - c: b with the hub as a repeater station
     - 1,655
     - +20.1 ps
     - +10.1 ps
     - 181 (M6 156)
     - partition 3's north-east corner, partition 2's south edge

Trial b found the hub band classed as a channel between pairs, since its
box and the partitions' edges differ by a rounding step; trial c tests the
overlap instead. Trial c went on to detailed routing: 12,095 violations
after iteration 0, 100 after iteration 3, 29 after iteration 44.

The 29 violations all lie on 12 nets from the pair channel of partitions
2 and 3 to the hub FIFOs, which global routing had sent east along the
channel and down the side channel beside partition 3 instead of straight
over it on M7. Global routing counts 1.38 million M7 resources, about 4.3
tracks a 0.57 um cell where the track grid has 8.9, and over partition 3
its guides use at most 28 M7 tracks in any 5 um, so the detour follows
the router's model, not a lack of tracks. A trial that closed M2 to M6 in
the side channels beside the partitions raised the overflow to 1,318 and
was dropped. The ECO round now takes the nets at the detailed router's
last violations off their global routes and gives each guides of its own,
from its driver straight along M7 and then along the load's row.

ECO round
---------

On the router's extraction the round read setup +49.7 ps and hold +3.6 ps
at FF before repair, and +44.3 ps and +10.0 ps after it: 40 slew
violations repaired with 19 buffers, 152 hold buffers, 171 cells added in
all and 419 nets routed again. A first attempt limited the round's
legalization to 30 um, which failed (DPL-0036) on 92 of its buffers, most
of them long-wire buffers over the partitions that must reach a channel;
the limit stayed at 120 um.

With its own guides on the 12 nets, the round's routing needed four
attempts: the first three stopped on DRT-1231 at scan-enable pins of hub
registers beside new cells, whose nets ``flow/reroute.sh`` released each
time, so the stage now starts the script once more before it fails. The
fourth ended with 0 violations, and 44 of 27,863 kept wires changed.

A sign-off run on that layout (stopped after 25 checks, when its causes
were read) passed slack, routing, LVS, IR drop, equivalence and every
function check, and failed two:

* electrical: 22 pins over 0.32 ns at SS, 0.465 ns worst. The round's hold
  and slew buffers had joined no group, and the legalizer kept them out of
  the hub's fence, up to 56 um from their pins in the channels beside the
  hub, as with run 014's ToD buffer. Two more pins, at TT and FF, were
  reset synchronizer inputs on one ``TIELO`` net that also reached the
  partitions' index pins across the die (0.35 ns).
* clocks: 4 clock pins over 60 ps at TT (76.2 ps), on a leaf of FIFO 3's
  gated entry clock whose registers lie up to 92 um from its buffer.

The round now adds its cells to the hub's fence before legalization,
gives every load of a tie net a tie cell of its own, and puts a buffer
beside the registers of a clock net that lie more than 45 um from its
driver, ahead of its timing repair.

Trial c at sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Trial c (run 015)
     - Run 014
   * - slack
     - passes: setup +4.5 ps at SS (hub to ``fb_desc[7]``), hold +10.1 ps
       at FF
     - setup -108.9 ps, hold +18.0 ps
   * - electrical
     - 22 pins over 0.32 ns at SS (0.465 ns), 2 at TT and FF (0.353 ns)
     - 60 pins (0.413 ns)
   * - clocks
     - clock-pin slew 76.2 ps at TT on 4 pins; port skew passes
     - passes
   * - routing
     - passes: 0 violations
     - 25 violations
   * - LVS
     - passes
     - 1 short
   * - IR drop
     - 1.61% on VDD, 1.59% on VSS
     - 1.69%, 1.60%
   * - DRC, mutants, activity
     - not run (stopped)
     - 21 markers; 93.3%

Setup at SS is thin on the feedback port, whose hold repair asks for 35 ps
more than the rest: the hub to ``fb_desc[7]`` has 4.5 ps left of its
470 ps output budget.

Trial d at sign-off
-------------------

The top built with the ECO round of commit ca8cc55 (trial d) added 244
cells in the round, among them 34 tie cells and 50 clock-leaf buffers, and
read setup +49.7 ps and hold +10.0 ps on its own extraction. Its routing
stopped twice at DRT-1231 and ended on the third attempt with 0
violations, 41 of 27,290 kept wires changed. The final database holds 920
hold cells and 1,655 repeaters.

``signoff run signoff/cng_top.toml --record`` (``-j 14``) gave SIGNOFF
FAIL: 27 checks passed, slack and electrical failed. The cell area is
4,942.7 um2 (5,785.5 um2 in run 014).

.. list-table::
   :header-rows: 1

   * - Check
     - Trial d
     - Trial c
   * - slack
     - setup +37.5 ps at SS; hold -8.4 ps at FF, -3.6 ps at TT, on 2
       endpoints
     - setup +4.5 ps, hold +10.1 ps
   * - electrical
     - 2 pins over 0.32 ns at SS (0.337 ns)
     - 24 pins (0.465 ns)
   * - clocks
     - passes
     - 76.2 ps on 4 pins
   * - routing, LVS
     - pass
     - pass
   * - IR drop
     - 1.61% on VDD, 1.59% on VSS
     - the same
   * - DRC
     - passes, on 212 of the die's 1,056 windows as the deck samples them
     - not run
   * - every function check, equivalence, crossings, power, grid
     - pass
     - pass

The two hold misses are scan-shift paths inside FIFO 3's head register
(``head[72]`` to ``head[76]/SI``), whose capture clock comes from one of
the round's new clock-leaf buffers: the round repaired hold with that
buffer's net on estimated wires (+10.0 ps), and sign-off, on its routed
wire, reads -8.4 ps. The two slew pins are inputs of planned repeaters at
the far end of a segment of two partition pitches, 0.337 and 0.321 ns
against 0.32 ns, where the round's repair also read estimates. A second
round on the routed database, reading sign-off's extraction, would time
both; it was not run, for lack of time in this run.

Not done
--------

Neither the kit update's ECO of the top nor the own checks (flat timing
among them) ran on run 015's top.
