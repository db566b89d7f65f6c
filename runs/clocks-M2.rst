=========================
Clock report of run M2
=========================

``make clock-report`` timed the routed levels of run M2 (commit 0e6e44d), each level alone and the
flat design, with the sign-off's parasitics and the ``func`` constraints, at the slow and the fast
corner. It gave 38 PASS and no FAIL. The plan asks for equal insertion at the four partition clock
pins, judged within the 0.05 ns hold uncertainty, since every partition port budget counts from one
mean arrival, and for SRAM clock pins at most 0.5 ns ahead of the registers that capture their read
data. The check failed, as it should, on a copy of the top with one partition clock pin fed through two
extra buffers and on one with an SRAM clock moved to an early tap.

Insertion at the registers
==========================

Earliest early arrival, latest late arrival, and skew as the spread of the late arrivals, in ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Registers
     - Slow: min / max / skew
     - Fast: min / max / skew
   * - ``amp_model``
     - ``clk``
     - 2,012
     - 1.450 / 1.684 / 0.081
     - 0.621 / 0.717 / 0.031
   * - ``amp_model``
     - ``ring_clk``
     - 157
     - 0.621 / 0.697 / 0.011
     - 0.259 / 0.310 / 0.023
   * - ``mimetite``
     - ``clk``
     - 2,590
     - 2.141 / 2.611 / 0.245
     - 0.915 / 1.167 / 0.155
   * - ``mimetite``
     - ``ring_clk``
     - 166
     - 0.907 / 1.037 / 0.034
     - 0.401 / 0.468 / 0.024
   * - flat
     - ``clk``
     - 10,638
     - 1.856 / 2.611 / 0.561
     - 0.826 / 1.167 / 0.253
   * - flat
     - ``ring_clk``
     - 794
     - 0.907 / 1.206 / 0.203
     - 0.401 / 0.527 / 0.083

In the flat design the registers of the four partitions have mean insertions within 0.001 ns
(``clk``) and 0.006 ns (``ring_clk``) of each other. Their mean ``clk`` arrival, 1.989 ns at the slow
corner, is 0.35 ns ahead of the top's registers (2.341 ns), which is where the flat skew comes from.
The hub registers that face the partitions are timed against that arrival, and flat timing met every
partition port budget in all four placements.

Partition clock pins
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: early / late (ns)
     - Fast: early / late (ns)
     - Spread of the four pins (ns)
   * - ``clk``
     - 0.430 to 0.431 / 0.476
     - 0.217 / 0.239 to 0.240
     - 0.001
   * - ``ring_clk``
     - 0.476 to 0.480 / 0.526 to 0.531
     - 0.201 to 0.205 / 0.222 to 0.226
     - 0.005

SRAM clock lead
===============

Lead of each SRAM clock pin over the registers that capture its read data, at late arrival, in ns.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slow
     - Fast
   * - ``u_lane0`` to ``u_lane5`` (delay lines, B_CLK)
     - 0.182 to 0.410
     - 0.070 to 0.172
   * - ``u_table0`` to ``u_table2`` (fading tables, A_CLK)
     - 0.225 to 0.378
     - 0.069 to 0.157
   * - ``u_alignment_line`` (partition, A_CLK)
     - 0.298 to 0.309
     - 0.113 to 0.121

Only the upper bound of the lead is judged. An SRAM clock that arrived after its capture registers
would not fail the check; none does.
