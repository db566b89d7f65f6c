===================================================
D2: the kit's density rules on the patched top
===================================================

Run D2 ran the sign-off's DRC with the kit's density rules on the GDS of the patched top of Release
1.2 (``make density-mimetite_clip_flag``, configuration ``signoff/mimetite_clip_flag.density.toml``,
which includes the ECO's own and sets ``density = true`` and ``extra_rules = false``), on the local
build of run K1 at commit 0abe937. It took 2,955 s at four threads, beside other runs. As in run D1,
the partition is a black box whose DRC passed in its own last sign-off run, the kit's SRAMs are black
boxes, and the kit's extra rules were not run.

The same 12 density rules fail as on the top of Release 1.1 in run D1, with the same number of
markers each, and every other rule passes. The figures below are the ``ratio_percent`` of each marker
in the two runs' result databases, read side by side; the largest change in any marker is under 0.1
point.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Release 1.1 (D1)
     - Release 1.2 (D2)
   * - ``AFil.g``, ``M1.j``, ``M1Fil.h``
     - 1, 1, 5
     - 29.991, 25.866, 23.224 to 24.580
     - the same
   * - ``M2.j``, ``M2Fil.h``
     - 1, 35
     - 12.321, 6.675 to 23.555
     - 12.324, 6.675 to 23.555
   * - ``M3.j``, ``M3Fil.h``
     - 1, 30
     - 14.749, 8.232 to 20.668
     - 14.761, 8.232 to 20.674
   * - ``M4.j``, ``M4Fil.h``
     - 1, 31
     - 13.580, 7.508 to 24.782
     - 13.590, 7.508 to 24.782
   * - ``M5.j``, ``M5Fil.h``
     - 1, 35
     - 17.925, 15.134 to 21.293
     - 17.932, 15.134 to 21.289
   * - ``TM1.c``
     - 1
     - 17.133
     - 17.128

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2955 s
           fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 1632.38) in mimetite, ...
           note: black boxes, not checked inside: amp_model (passed in build/signoff/amp_model/report.json)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

What it means
=============

The patch's 105 rerouted nets move the coverage of Metal2 to TopMetal1 by hundredths of a point, and
Activ and Metal1 not at all, since the ECO adds no cell. What run D1 says of the fill that a chip has
to bring holds for Release 1.2 unchanged. ``make density-mimetite_clip_flag`` fails for want of fill,
as ``make density-mimetite`` does, and it is not part of ``make signoff``.
