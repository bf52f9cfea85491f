Run 011: the top's detailed routing, bounded, and its ECO stage
================================================================

The top of run 010 (attempt 5, commit b1393c4) from its global-routed
database, at 12 threads, with the partition of run 009; the routing bound
and the ECO stage came in commits 584592f and 61bd897. The clock tree and
global routing stages were not run again: the routing bound changes only
the detailed router's call, and neither stage calls it, so their stamps
were brought up to date by hand. The routed database came from the
committed ``flow/route.tcl`` with the new ``backend.tcl``, run outside
``make`` in a folder of its own, and was put in place as ``drouted.odb``.

Detailed routing
----------------

Run 010's detailed routing was repeated unchanged: at a fixed 12 threads it
gave the same counts (18,401 violations after iteration 0, 2,704 after
iteration 1, 12 after iteration 43). Iteration 51 then ran on one thread
for over 50 minutes at "10% with 15 violations" and was stopped. The
top's routing now ends after iteration 44 (a wrapper in its
``backend.tcl``), and writes the router's violations every 8 iterations.

From iteration 8 on, the violations lie at the partitions' east edges
(x = 231.9 to 235.8 um; the edge is at 235.710 um), at partitions 1 to
5, most at partition 3 (y = 246 to 275 um), next to the hub. They are
top nets against the partition's abstract (``inst:u_port3``): via stacks
and M2 to M6 pieces that enter the partition's outline, plus one M6 piece
of ``scan_chain[18]`` against the partition's VSS pin. The east side
channel is 4.158 um wide, and the partitions' last face pins stand 1.5 um
from that edge; 178 of each partition's M4 pins (``fwd_*``) line
its east edge. After iteration 44 there were 12 violations::

    Viol/Layer          M2     M6
    Metal Spacing        2      1
    Short                0      9

    srcs: inst:u_port3 net:tod_ns\[12\]            (M2 spacing)
    srcs: inst:u_port3 net:scan_chain\[18\]         (M6 short)
    srcs: net:scan_chain\[18\] net:VSS              (M6 short)
    ... 9 more, at u_port3 and u_port1

ECO stage
---------

The new ECO stage works in three sessions: ``flow/extract.tcl`` writes the
routed database's parasitics as SPEF, ``flow/cng_top/eco.tcl`` reads them,
repairs setup and hold, legalizes only the new and resized cells, and takes
the wires off the nets whose cells changed and off the nets at the
router's violations, and ``flow/reroute.tcl`` runs the detailed router on
the result. One session does not serve: on the routed partition, a
detailed route in the same session after extraction, or after reading
the SPEF and making the edits, counted 409,660 and 407,799 violations by a
third of its first iteration, while a session that only read the database and routed counted
none. Tried on the routed partition with hold margins of 0 and 6 ps: 0 and
13 cells, 0 and 26 nets, and 0 violations after rerouting (about 30 minutes at
3 threads); OpenROAD's setup and hold on the partition's SPEF, +23.3 ps and
+4.0 ps, stand near sign-off's +16.3 ps and +5.2 ps (run 009).

On the top, the extracted wires read::

    eco_unrepaired wns -66.7 ps tns -533.3 ps
    eco_unrepaired hold slow wns -13.3 ps
    eco_unrepaired hold fast wns -15.7 ps

where global routing's estimate had read -8.8 ps and -5.8 ps. The worst
setup paths run in the hub's merge, from ``u_merge.out_full_q_reg`` to
partition 7's FIFO read slots, through BUFx2 placement buffers and gates
with slews of 130 to 210 ps on the extracted wires. A first ECO run with
setup repair stopped with signal 11 in ``GlobalRouter::addDirtyNet``
(sizing calls the global router's hooks); the ECO now loads the global
router from the guides ahead of repair and never ends that incremental run.

The top's ECO edits (``build/cng_top/eco.log``): setup repair resized 7
cells (1 up, 6 to a faster threshold) and read +21.4 ps; hold repair found
169 endpoints under its 10 ps margin, stopped at -10.1 ps (RSZ-0064) and
added 134 hold buffers, and 12 HB1 delay cells went ahead of the
endpoints still below 0 ps, all hub FIFO inputs from partitions 2 to 4.
With the new nets unwired, OpenROAD then read::

    eco wns 21.4 ps tns 0.0 ps
    eco hold slow wns 10.6 ps
    eco hold fast wns 0.9 ps

These rest on nets whose parasitics the repair dropped and did not estimate
again, so they are not a measure of the result. Legalization moved the 146
new cells by up to 66.2 um (5,281 um in all) and raised the wire length
estimate by 2%. The stage found 314 nets to route again (303 whose cells
changed, and 11 at the router's violations); 7 of them still had wires,
which it took off, and the repair had left the others without.

The second routing then counted 28,709 violations after its first
iteration, against 25 to 32 in the partition's trial, spread over every
layer (11,372 shorts, 5,389 cut spacing on V3 to V6 and 8,010 end-of-line
keep-out), and then, by iteration, 1,036, 475, 386, 314, 300, 300, 299, 273
(iteration 8), 247, 221 and 213 (iteration 11). The report of iteration 8 puts 133 of the 273 on M6 and 49 on M7; 193 are shorts, and
111 name partitions 3 and 4's abstracts (``inst:u_port3``, ``inst:u_port4``),
the two beside the hub, where the hold cells went. It was stopped after
iteration 11, so the top has no routed database after the ECO, no GDS and
no sign-off run. The count after the first iteration is far above what 314
nets explain. A read of ``eco_edit.odb`` shows why, for the first six hold
cells: their nets already had guides, made where the cells were inserted
(the global router's incremental hooks were loaded for the sizing), so the
stage's own guides were never added (``eco: 0 new nets given guides``),
and legalization then moved the cells off them. ``hold7805`` stands at
x = 79.92 um while its output net's guides span x = 71.82 to 75.24 um, and
``hold7804`` at 199.26 um against input guides at 197.22 to 197.79 um.

Next
----

- Give every net of a new or moved cell guides that cover its pins after
  legalization (or end the global router's incremental run there), and
  read the second routing's violations again.
- Then fill, GDS, the full sign-off run with the bump array, and the own
  checks on the final netlists.
- The 12 east-edge violations of the first routing point at the east side
  channel (4.158 um), which also carries routes to the partitions' last
  face pins 1.5 um from that edge.
