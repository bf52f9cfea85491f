Run 021: coverage of the ring node's in-place answer
====================================================

Both sign-off configurations excluded the line of ``cng_ring_node`` that
turns an addressed request into its own response (``passing.status =
held_q ? STATUS_BUSY : STATUS_IN_RESET``). Coverage counts both arms of a
``?:``, and an exclusion that matches the line removes both:

.. code-block:: text

   pass exclude/cng_ring_node/passing.status_=_held_q_?_STATUS_BUSY_:_STATUS_IN_RESET: this exclusion matches 2 points
   note: 2 of 239 points left out, in cng_ring_node: the ring controller lets a claimed request ...

The reason given holds for the busy arm alone. The other arm is the status-2
answer of a station whose core domain is in reset, which the specification
requires (section "Reset of one domain alone"). The exclusion was removed
from every configuration (commit 64d5d82), and ``signoff run --only
coverage`` was run at both levels before (commit 5fabedb) and after.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches before
     - Branches after
   * - ``cng_port``
     - 474 of 474
     - 153 of 153, 2 points excluded
     - 154 of 155 (99.4%)
   * - ``cng_top``
     - 693 of 693
     - 229 of 229, 2 points excluded
     - 230 of 231 (99.6%)

The uncovered list at both levels now names one point, the busy arm:

.. code-block:: text

   rtl/cng_ring_node.sv:107   cng_ring_node   cond_then   passing.status = held_q ? STATUS_BUSY : STATUS_IN_RESET;

It is not reached because the ring controller passes a request to a
station only while no request that it passed to a station earlier is
unanswered, so no node is addressed while it holds a request. The
status-2 arm (``cond_else``) was reached in three runs of the testbench,
at both levels, by the per-run coverage files: 4 times in
``core_reset``, 8 in ``reset_sweep`` and 10 in ``registers``. The
``registers`` run reads a register of every station, the hub and the eight
partitions, while the core reset is asserted, and fails any answer other
than status 2. With the arm changed to answer status 0, on a copy of the
RTL that was not kept, ``registers`` failed with 10 errors and
``core_reset`` with 2 (``ring: read of station 1 address 001 during the
core reset gave status 0``). The testbench needed no new case.

The ECO configurations carried the same exclusion. Coverage after its
removal gives the same figures at ``cng_port_eco`` and ``cng_top_eco``. The
metal-only ECO configurations read a patched design that is built with the
trial, and their coverage was not run.
