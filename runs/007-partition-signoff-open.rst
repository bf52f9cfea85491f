Run 007: partition sign-off with the corrected testbench
========================================================

``signoff run signoff/cng_port.toml -j 5 --record`` in a clean clone of
commit 6dbd110, on the layout of run 006 (commit bc6fc12), 27 minutes. It
ended ``SIGNOFF OPEN``: 22 checks passed and every failure is listed in
``signoff/pending`` (ir, slack, clocks, electrical). The figures of the run
are recorded in ``runs/signoff.csv``.

Gatesim now passes 22 of 22 (the synthesized and the final netlist, every
run from three random starts and from all ones), since the testbench judges
no output and turns on no design assertion before the power-on resets have
acted (commit ec9759f). The layout figures equal run 006's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, worst
     - +24.2 ps
   * - hold at FF, worst
     - -1.3 ps (one endpoint)
   * - clock latency at SS (mean register arrival)
     - 305 ps
   * - clock-pin slew at TT, worst
     - 82.9 ps
   * - static drop
     - 0.509%
   * - power on the workload (estimate, SRAMs typical-only)
     - 22.7 mW
   * - wire length
     - 216,052 um, no router violation
   * - cell area (no fill, decap or tap)
     - 5,075 um2
   * - bench, coverage, mutants
     - pass; 100% lines and branches; 29 of 30 and 19 of 20
