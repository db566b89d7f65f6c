=================================================
D1: the kit's density rules on the unfilled block
=================================================

Run D1 ran the sign-off's DRC with the kit's density rules on the GDS of both levels of run O2,
which are those of release run M6 (``make density-amp_model`` and ``make density-mimetite``). The
release runs leave the density rules out, and neither level has fill, so this measures how far the
layouts fall short and how much fill a chip has to bring. The configurations include each level's
own and set ``density = true`` and ``extra_rules = false``. The top's run took 2,425 s and the
partition's 504 s, side by side at four threads each. An earlier run of the same configurations
gave the same markers and figures.

The top's density layout holds the partitions' and the SRAMs' full layouts, so its figures are
those of the whole block. Each run ran 590 of the kit's rules, and only the density rules below
failed.

Results
=======

Each figure is the share of the die that the layer covers, in percent, globally or in the 800 um
windows that the rule steps over the die. Only failing rules give a figure.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - ``amp_model``
     - ``mimetite``
   * - ``AFil.g``, Activ global
     - at least 35
     - 31.89
     - 29.99
   * - ``M1.j``, Metal1 global
     - at least 35
     - 27.02
     - 25.87
   * - ``M2.j``, ``M3.j``, ``M4.j``, ``M5.j``, Metal2 to Metal5 global
     - at least 35
     - 9.58, 11.72, 10.10, 18.40
     - 12.32, 14.75, 13.58, 17.93
   * - ``M1Fil.h``, Metal1 and its fill in a window
     - at least 25
     - passed
     - 23.22 to 24.58 in 5 windows
   * - ``M2Fil.h``, Metal2 and its fill in a window
     - at least 25
     - 9.08 to 11.06 in 3 windows
     - 6.67 to 23.55 in 35 windows
   * - ``M3Fil.h``
     - at least 25
     - 11.61 to 13.67 in 3 windows
     - 8.23 to 20.67 in 30 windows
   * - ``M4Fil.h``
     - at least 25
     - 9.61 to 11.88 in 3 windows
     - 7.51 to 24.78 in 31 windows
   * - ``M5Fil.h``
     - at least 25
     - 19.48 to 20.21 in 3 windows
     - 15.13 to 21.29 in 35 windows
   * - ``TM1.c``, TopMetal1 global
     - at least 25
     - 15.48
     - 17.13
   * - ``TM2.c``, TopMetal2 global
     - at least 25
     - 0.00
     - passed

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2425 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1519.20, 1016.19) in mimetite
           fail rule/M2Fil.h: 35 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 1632.38) in mimetite, ...
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

No upper density limit and no GatPoly rule failed.

What it means
=============

The block breaks every lower density limit on Activ, Metal1 to Metal5 and TopMetal1, and the
partition also on TopMetal2, which only the top's straps use. Metal2 to Metal4 cover about a
tenth of the die, so metal fill has to add about a quarter of the die on each of those layers. Activ
lacks 3 to 5 points, and the block leaves little room for Activ fill, because filler cells take the
free sites of every row and the sign-off allows no fill on a device layer over a cell.

Fill of that amount adds coupling capacitance that neither the flow's nor the sign-off's
parasitics contain. The slack that is left for it is in the hand-off notes, section What the views
leave out.

Not changed
===========

No fill was added, and the release runs still leave the density rules out. ``make density-LEVEL``
fails for that reason, and it is not part of ``make signoff``. The kit's extra rules were not run
here.
