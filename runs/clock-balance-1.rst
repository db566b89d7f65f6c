============================================
Clock balance between the levels, runs N1-N4
============================================

Question
========

On the layout of run M3 the top's boundary registers (the top's flops that launch into a partition
input or capture from a partition output) were clocked 0.479 ns (``clk``) and 0.147 ns (``ring_clk``)
before the partitions' registers at the slow corner, and 6 of the 40 port budget rows missed their
earliest arrival. The fixed buffers at the hub had been sized on an earlier layout of run L1, where
the same offset was +0.040 ns. How can every build of the top meet the plan's 0.05 ns?

What was changed
================

All runs below are local builds of both levels with ``make gds views pictures`` from the working
tree that became the commits of Release 1.1, followed by ``make flat-timing`` (sign-off's parasitics
of both levels, read by flat timing) and ``make clock-report`` on those parasitics. The figures are
the clock report's offsets in flat timing: the mean arrival of the top's 300 ``clk`` and 18
``ring_clk`` boundary registers less the mean arrival of the partitions' registers.

* The fixed hub buffers are gone. After the top's tree is built, ``flow/mimetite/clock_balance.tcl``
  measures the offset on the placement's estimate and puts buffers in front of the driver of the
  partition clock pins or of the top's tap (specification, section Clock trees).
* The partition's side of that estimate is the arrival at its clock pins plus its own insertion at
  the transition there. The partition's views now carry that insertion against the transition
  (``flow/clock_insertion.tcl``).
* The flow's own extraction took every via at a ten-thousandth of the technology LEF's resistance,
  since the platform's wire settings overwrite the database's cut layers, while sign-off's
  extraction sets the LEF's values again. With the LEF's values
  (``flow/extraction_resistances.tcl``) the partition's insertion table reads 1.568 ns at the slow
  corner and 0.1 ns of transition, where sign-off's parasitics give 1.572 ns; before, 1.528 ns.
* The estimate for the balance takes each corner's wire capacitance as sign-off's extraction does:
  12% more at the slow corner and 12% less at the fast one.
* Every partition data, ring, reset and ``test_mode`` input gets a buffer beside its pin (section
  Cells at the boundaries), so that the partition's port context stops moving with the top's
  placement.

Runs
====

Offsets in ns; "expected" is the balance step's estimate after its last buffer, allowance included.

.. list-table::
   :header-rows: 1

   * - Run
     - Balance step
     - ``clk`` expected (slow / fast)
     - ``clk`` routed (slow / fast)
     - ``ring_clk`` expected
     - ``ring_clk`` routed
     - Clock report
   * - N1
     - buffers chosen on the slow corner alone, no allowance
     - -0.006 / -0.017
     - +0.056 / +0.009
     - +0.000 / -0.028
     - -0.007 / -0.042
     - 1 FAIL (``clk``, slow)
   * - N2
     - both corners judged, allowance 0.06 / 0.02 ns on ``clk``
     - +0.038 / -0.002
     - +0.060 / +0.011
     - -0.000 / -0.028
     - +0.020 / -0.030
     - 1 FAIL (``clk``, slow)
   * - N3
     - buffers and branch drivers then sized, allowance 0.07 / 0.03 ns on ``clk``
     - +0.007 / -0.003
     - +0.015 / +0.002
     - -0.001 / -0.017
     - +0.008 / -0.027
     - PASS
   * - N4
     - as N3, partition laid out again on the context measured on N3
     - -0.003 / -0.023
     - -0.006 / -0.038
     - +0.007 / +0.013
     - -0.028 / -0.030
     - PASS

Without the allowance, the routed ``clk`` tree reached the boundary registers later than the
estimate by 0.062, 0.082, 0.078 and 0.067 ns at the slow corner and 0.026, 0.033, 0.035 and 0.015 ns
at the fast one (N1 to N4); the ``ring_clk`` tree by -0.035 to +0.020 ns. On N2 the estimated
arrival of the trunk at the tap was 0.058 ns later than routed, and the tree below the tap 0.085 ns
earlier on average, from 0.015 ns (the hub's ``in_valid`` and ``ref_valid`` registers) to 0.175 ns
(the registers that capture ``u_amp0``'s ``out_data``). Two earlier layouts, whose estimate took
the platform's nominal capacitance at both corners and whose partition table came from the flow's
earlier extraction, missed by 0.073 and 0.089 ns at the slow corner.
An estimate from the global route, with the corner scaling, was 0.11 ns too late at the slow corner
on N2, so the step stays after the tree, where buffers cost no routing.

Only N1 chose by the slow corner alone. From N2 on, each step keeps the buffer, and from N3 on the
size, that makes the worse of the two corners' expected offsets smallest. On N2 no single buffer
came nearer than the 0.115 ns step of an ``sg13g2_buf_16``; sizing gave N3 and N4 steps of a few
picoseconds.

Run N3's top was measured for the partition's context (``make partition-context``). Its only
changed entry was the ``clk`` pin, driven now by an ``sg13g2_inv_8`` (0.123 ns edge, against 0.119
ns before), so the committed context no longer covered it. The partition was laid out again with
it (N4), and ``make partition-context-check`` on N4's top passed.

Result on run N4
================

* Clock report: 0 of 6 sessions failed (offsets above).
* Flat timing: setup +0.281 ns (func, slow), hold +0.107 ns (fast); shift +1.234 ns and +0.107 ns.
  All 40 port budget rows met; the earliest arrival at a partition input is +0.091 ns after the
  partitions' mean clock arrival (``ref_data`` of ``u_amp0``), against -0.112 ns on run M3.
* Partition context: the committed context covers the routed top.
* No partition input is driven by a hold delay cell behind its pin buffer; the top's tree step
  inserted 518 hold buffers, against 567 on run M3.
* The top's global route overflows by 167 tracks (252 on run M3), the partition's by 2 (8).

What stays open
===============

The allowance on ``clk`` is a measured figure of these layouts, not a property of the estimator:
a top whose hub is placed differently may need another. The clock report judges every build, so a
wrong allowance shows as a FAIL there.
