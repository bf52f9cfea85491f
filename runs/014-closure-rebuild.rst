Run 014: both levels rebuilt by make with the closure changes, and the kit update's ECO
======================================================================================

Both levels were built by ``make`` from commit 379b96d, the partition with
``THREADS=10`` and the top with ``THREADS=8`` up to global routing and 12
from there: the partition's designed clock tree, its drivers for every
output, its ECO round, the face-edge minimum delays, and at the top the
merge's full-flag copies, the planned repeaters, the new power grid and
bump array, and its ECO round. The kit update's ECO then ran on each
level's final database.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Notes
   * - placement
     - +22.9 ps
     -
     - 53.7% sizing utilization, as in run 009
   * - clock tree
     - -0.2 ps
     - +4.7 ps
     - designed tree
   * - global route
     - +18.7 ps
     - +5.2 ps
     - 1,563 hold cells (2,972 in run 009)
   * - detailed route
     -
     -
     - 0 violations after iteration 3
   * - ECO round
     - +24.9 ps (OpenROAD, own extraction)
     -
     - 59 cells added, 438 nets routed again; the router stopped once with
       DRT-1231 on ``u_queue_state.s1_stamp[4]_reg/SI``, whose net
       ``flow/reroute.sh`` then released; 0 violations, 9 of 32,175 kept
       wires changed

The final database holds 1,615 hold cells and stands at 59.6% utilization
(61.2% in run 009): the clock tree adds 2.87 points, hold cells 1.70,
repeaters 1.10, port buffers 0.18 and timing repair 0.04.

``signoff run signoff/cng_port.toml --record`` (``-j 3``) gave SIGNOFF PASS
in both modes: 28 checks passed. Setup +28.9 ps at SS, hold +0.8 ps at FF
(+9.2 ps at SS), port-register skew 24.0 ps against 47.1 ps (54.9 ps in run
012), mean clock arrival 267 ps at SS, clock-pin slew 46.7 ps at TT, static
drop 0.187% at 22.4 mW (an estimate), no router violation or deck marker,
mutants 96.7% caught, lines and branches 100% covered. A first full run
had failed only on the pending row of the port-register skew, under which
nothing failed any more, and on the record of the cell area (4,872 um2
against 5,027); the row was removed and the second run recorded the new
figures.

The partition's hold at FF is thin (+0.8 ps): the ECO round repaired hold
to 6 ps on the flow's own extraction, which reads some paths about 5 ps
better than sign-off's.
