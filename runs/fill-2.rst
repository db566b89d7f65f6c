=====================================
F2: the fill stage on the local build
=====================================

Run F2 ran the fill stage and the sign-off of both filled levels on a local rebuild of Release 1.2,
before the release run. The rebuild of commit ee8f348 from an empty ``build/`` took 7 minutes to the
patched top's GDS, and the partition's GDS and the patched top's GDS were byte for byte those of run
M8's hand-off manifest. The fill scripts were those of commit 20e5559, and the sign-off
configurations those of commit 9c5423e.

Steps
=====

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make fill-amp_model``
     - 150,129 fill rectangles; the query found 1 SRAM, 223 pin shapes and 26,642 clock shapes of
       524 clock nets
     - 77 s
   * - ``make fill-mimetite_clip_flag``
     - 404,690 fill rectangles; 13 blocks (4 partitions, 9 SRAMs), 626 pin shapes, 33,170 clock
       shapes
     - 126 s
   * - partition density DRC and LVS (first fill, grid anchored at the free area's corner)
     - LVS passed (10 items, no short); DRC failed on TM2.c alone
     - 759 s
   * - ``signoff run --release`` on ``amp_model`` with the filled GDS
     - SIGNOFF PASS, 31 checks
     - about 20 min
   * - ``make density-amp_model`` with the pending row
     - TM2.c open, as listed; every other rule passed
     - about 13 min
   * - ``signoff run --release`` on ``mimetite_clip_flag`` with the filled GDS and ``density = true``
     - SIGNOFF PASS, 33 checks; DRC passed with the density rules (2,663 s), LVS passed (1,429 s)
     - 46 min
   * - ``make fill-parasitics``, against slack-only sign-off runs of the unfilled layouts
     - filled timing met in both modes at both corners on both levels
     - 151 s
   * - ``make flat-timing-fill``
     - flat setup +0.180 ns (slow), hold +0.110 ns (fast), 40 of 40 budget rows met
     - 2 min

The first fill anchored its grid at the corner of each layer's free area. The grid was then fixed
to the outline's corner, so that a later change of the wiring moves only the fill around it, and
every later step ran on that fill.

Method of the timing comparison
===============================

``make fill-parasitics`` extracts each level's final DEF in OpenROAD with the platform's RC rules,
with the technology LEF's cut resistances and with the slow and fast corners' capacitance scaled by
1.12 and 0.88, as the sign-off's SPEF headers give. Without fill, its slack matched the sign-off's
within 2 ps on both levels, and its SPEF the sign-off's net by net. The layout tool's own extraction
of the same DEF gave 3.9% more wire capacitance and 71 ps less setup slack on the partition, so it
was not used. A check with 552 rectangles beside one net raised that net's capacitance from 73.50
to 101.53 fF and changed 83 of 35,078 nets, which shows that the extraction sees the added shapes.
The comparison fails on a missing SPEF, a line that it cannot read or a session that crashed, and
was seen to fail on each.

Rectangles whose both sides are an odd number of nanometres long are 1 nm narrower in the
extraction's copy, because the database takes only even widths for them (15,973 in the partition
and 36,002 at the top). Every fill coordinate lies on the kit's 5 nm grid.

Not checked
===========

The typical corner was not compared. The sign-off's clock and port skew checks and its electrical
checks were not run with fill, since its parasitics do not see it; the comparison reports the clock
arrivals and the largest slew change instead.
