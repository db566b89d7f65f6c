==============================================================
F4: fill rectangles, clock keep-out on three layers, Via3
==============================================================

Run F4 fixed three faults of Release 1.3 and measured each fix on a local build of the partition
from an empty ``build/``, with the sources of commit f1eac0a and the layout tool at six threads
(``NUM_CORES=6``). The build took about three minutes to the GDS. Its layout is not that of run
M10, which ran at eight threads and whose routed repair still saw Via3 at 0.68 ohm, so every figure
below compares two variants on this one layout. The sign-off's slack without fill, from a run of
``--only slack``, is +0.300 ns (setup, slow) and +0.135 ns (hold, fast).

Cut resistances
===============

``flow/extraction_resistances.tcl`` took each cut layer's first ``RESISTANCE`` statement. In the
technology LEF, Via3's first one is a comment (``#RESISTANCE 0.68 ;``) above the live
``RESISTANCE 20 ;``, and the pattern matched behind the ``#``. Every extraction of the flow (the
routed repair, the final parasitics, the partition's views and insertion table) therefore took Via3
at 0.68 ohm. The script now drops comments before it reads the LEF, sets every cut layer and every
via of the database from the LEF's own statements, and stops the flow on a cut layer or via that the
LEF gives no resistance (FLW-0990, FLW-0993) and on a value that is not a number (FLW-0992). It was
seen to stop on a copy of the LEF without Via3's live line, on one without ``Via2_YX_s``'s
resistance, and on one whose Via3 value read ``RPERSQ``, where the old script had taken 0.68 ohm
without a word. The fill's timing comparison, which had a correct reader of its own, now uses the
same script.

``make routed-timing-amp_model`` extracts the final database as the flow's final step does and
reports setup at the slow corner and hold at the fast one. It ran twice on the same
``6_final.odb``, once with the script of Release 1.3 (``ROUTED_TIMING_RESISTANCES``) and once with
the new one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Via3 at 0.68 ohm
     - Via3 at 20 ohm
   * - worst setup slack, slow (ns)
     - +0.3358
     - +0.3344
   * - total negative setup slack, slow (ns)
     - 0.0000
     - 0.0000
   * - worst hold slack, fast (ns)
     - +0.1382
     - +0.1385
   * - total negative hold slack, fast (ns)
     - 0.0000
     - 0.0000
   * - worst path's data arrival, slow (ns)
     - 8.2130
     - 8.2256
   * - resistance of its 41 nets, and the vias' share
     - 5,527 ohm, 92.9%
     - 5,875 ohm, 93.3%

The worst path runs from ``u_tap_line.taps[110]`` to ``u_mac_array.shared_stage[1][27]`` in both.
Its nets hold 132 Via1, 116 Via2, 18 Via3 and 8 Via4 cuts, and vias carry most of their resistance,
since the nets are short. The 18 Via3 cuts add 348 ohm and 12.6 ps of arrival, but the capture
clock's own Via3 cuts make its required time 11.2 ps later too. The fix moved the flow's own slack by
1.4 ps of setup and 0.3 ps of hold on this layout. Sign-off's extraction sets the LEF's cut
resistances itself and was never affected, and the slack figures of the releases come from it.

Fill shapes
===========

The grid cut of Release 1.3 kept what was left of each grid square whole, so a square that a wire,
via or pin keep-out reached became an L-shape or a notched polygon. The fill stage now cuts the
pieces of each grid square into rectangles: it takes the largest rectangle of at least the minimum
width and area, clears the gap around it, and goes on in what is left. It then reads the written
GDS back, reports per layer the fill polygons with more than four corners, the fill edges closer than
the gap and the places narrower than the minimum width, and stops on any.

The first version of the check, on the corners alone, stopped the fill stage on the fill of Release
1.3's script (``make fill-amp_model`` at commit 56a4c52):

.. code-block:: text

   fill: 27389 fill polygons with more than four corners in build/amp_model/fill/filled.gds (92 s)
   ERROR: RuntimeError: fill: 27389 fill polygons with more than four corners (Metal1 787, Metal2 9950,
   Metal3 7212, Metal4 5549, Metal5 3885, Activ 6)

The first rectangle cut worked piece by piece, and two pieces that a keep-out separated still came
as close as 0.149 um at their corners. The whole check stopped on that fill too (Metal2 42, Metal3
30 and Metal4 4 pairs under 0.6 um, 18 of them under the kit's 0.42 um), and the cut now takes the
pieces of a square together. With the whole check added to Release 1.3's script, its fill gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over four corners
     - Closer than the gap
     - Narrower than the minimum
     - The same, new fill
   * - Metal1
     - 787
     - 0
     - 0
     - 0, 0, 0
   * - Metal2
     - 9,950
     - 243
     - 384
     - 0, 0, 0
   * - Metal3
     - 7,212
     - 239
     - 245
     - 0, 0, 0
   * - Metal4
     - 5,549
     - 41
     - 90
     - 0, 0, 0
   * - Metal5
     - 3,885
     - 16
     - 18
     - 0, 0, 0
   * - Activ
     - 6
     - 0
     - 0
     - 0, 0, 0

The sign-off's DRC runs the fill rules against drawn metal (MFil.c) and on the largest fill width
(MFil.a2), but not the kit's fill spacing and minimum fill width (MFil.b, MFil.a1), which is why
runs F2 and M10 passed with these shapes.

Clock keep-out
==============

Fill kept 2.0 um from clock wires on their own layer only, so fill lay over and under every clock
wire. In run M10 it delayed the top's clocks by about 0.13 ns at the slow corner, and on this
layout it delays the partition's ``clk`` registers by 49.6 ps on average. The keep-out now also
applies to the clock wires of the metal layer above and below each filled layer, at the filled
layer's clock distance (2.0 um on Metal1 to Metal5, 3.0 um on TopMetal1). The partition's clock
wires lie mostly on Metal2 to Metal5.

``make fill-parasitics-amp_model`` against the slack-only sign-off run, grounded fill, ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - No fill
     - Release 1.3's fill
     - Rectangles
     - Rectangles, clock keep-out on three layers
   * - setup, slow (ns)
     - +0.2991
     - +0.1794
     - +0.1805
     - +0.1814
   * - hold, fast (ns)
     - +0.1348
     - +0.1384
     - +0.1385
     - +0.1388
   * - setup, ``shift``, slow (ns)
     - +1.8525
     - +1.6311
     - +1.6281
     - +1.6760
   * - ``clk`` arrival at the registers, slow, mean / largest change (ps)
     -
     - +49.6 / +80.6
     - +48.8 / +78.6
     - +13.3 / +23.7
   * - ``clk`` arrival at the boundary registers, slow, mean (ps)
     -
     - +66.6
     - +65.1
     - +19.0
   * - ``ring_clk`` arrival at the registers, slow, mean (ps)
     -
     - +40.8
     - +40.2
     - +8.6
   * - ``clk`` arrival at the registers, fast, mean (ps)
     -
     - +15.0
     - +14.8
     - +4.0
   * - wire capacitance added, slow
     -
     - +9.60%
     - +9.61%
     - +8.26%

Density of the partition's GDS (``flow/density.py``), drawn and fill together:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.3's fill
     - Rectangles
     - Rectangles, clock keep-out on three layers
     - Cost of the keep-out (points)
   * - Activ
     - 35.86%
     - 35.86%
     - 35.86%
     - 0.00
   * - Metal1
     - 45.14%
     - 45.37%
     - 44.96%
     - 0.41
   * - Metal2
     - 37.19%
     - 36.09%
     - 35.60%
     - 0.49
   * - Metal3
     - 39.87%
     - 38.58%
     - 36.61%
     - 1.97
   * - Metal4
     - 44.44%
     - 44.12%
     - 40.80%
     - 3.32
   * - Metal5
     - 50.40%
     - 49.84%
     - 48.12%
     - 1.72
   * - TopMetal1
     - 46.30%
     - 46.30%
     - 41.31%
     - 4.99

Metal2 keeps 0.60 point above its 35% limit, the least of any layer.

Density rules
=============

``make density-amp_model`` (sign-off's DRC with the density rules, commit 5399aaa) on the new filled
GDS failed on its pending row alone, in 664 s:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 664 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (490.80, 463.05) in amp_model [open: ...]
   Metal2     Density % = 35.60%  [Min = 35.00%,  Max = 60.00%]

Top
===

The fill scripts read the level's outline, blocks, pins and clock wires from its database and take
their layers from ``FILL_LAYERS_LEVEL``, so the top runs the same code. Its build did not reach the
fill. ``make gds fill-mimetite fill-mimetite_clip_flag`` at six threads, on this build's partition
views, stopped before detailed routing of ``mimetite`` on the stop that run O2 added:

.. code-block:: text

   Congestion map written: build/mimetite/congestion.csv, overflow 1 tracks
   [ERROR FLW-0971] The global route overflows by 1 tracks, over the limit of 0; detailed routing
   starts only from a global route within it.

The one overflowing gcell lies at (943, 972) um, at the north-west corner of ``u_amp1`` where the
horizontal channel meets the SRAM column. The release builds ran at eight threads on a partition
whose routed repair saw Via3 at 0.68 ohm, and which of the two moved the top's global route was not
found. The top's fill, its timing bound and its density run were therefore not run, and its clock
arrival with the new keep-out is not known.

Not run
=======

The partition's full sign-off, LVS with the new fill and flat timing with fill were not run. The
kit's extra rules and its maximal deck were not run, so MFil.a1 and MFil.b rest on the fill stage's
own check. The typical corner was not compared.
