==========================================
F1: fill trials on the Release 1.2 layouts
==========================================

Run F1 measured how much fill the layouts of Release 1.2 can take, before the fill stage was
written. It read the partition's and the patched top's GDS of a local rebuild of commit ee8f348,
whose GDS are byte for byte those of run M8 (the hand-off manifest's checksums), and cut the free
area of each layer into fill shapes with trial scripts in KLayout. The trial scripts were not kept.
The fill stage (``flow/fill.py``) uses the same grid cut, and its own figures are in the release
run's record.

Free area and cell outlines
===========================

Filler cells take every free site of the rows, so the area outside every cell outline is all that
Activ fill can use.

.. list-table::
   :header-rows: 1

   * - Level
     - Outside every cell, SRAM and partition
     - Of it, at least 5 um wide
   * - ``amp_model``
     - 60,672 um2 (6.67%)
     - 60,036 um2
   * - patched top, partitions counted as cells
     - 431,343 um2 (6.99%)
     - 364,056 um2

In the partition that area is the margin between the core and the outline and the halo of the
SRAM. At the top it is the four SRAM groups' halos of about 56,000 um2 each, a ring of about
17,500 um2 around each partition, and the margin along the outline.

Activ
=====

The trial kept Activ fill 0.42 um from Activ, 1.1 um from gate poly and contacts and 1.0 um from
n-well edges, and 0.1 um from cell outlines. The fill stage keeps 1.1 um from cell outlines instead,
because the sign-off allows no device layer over a cell.

.. list-table::
   :header-rows: 1

   * - Shapes
     - ``amp_model`` Activ
     - Top Activ, partitions unfilled
   * - none (run D1)
     - 31.89%
     - 29.98%
   * - the kit's 3.4 um squares on a 5.0 um pitch
     - 34.54%
     - 32.73%
   * - 5.0 um squares, 1.0 um gaps
     - 35.61%
     - 33.94%

The kit's pattern leaves the partition under 35%, so the fill stage uses 5.0 um squares, the
largest that AFil.a allows, at the smallest gap of AFil.b. The top's figure rises further once the
four partitions carry their own fill, by about 2.2 points.

Metal spacing
=============

The partition's Metal2 carries 9.58% of the area in wires on a 0.48 um pitch, so the free area is
mostly narrow strips between wires. The trial measured the free area at several distances from any
drawn Metal2 shape, and then the fill that two kinds of shapes give.

.. list-table::
   :header-rows: 1

   * - Distance to drawn Metal2 (um)
     - Free area
     - Fixed 2 x 5 um and 1 x 1 um shapes
     - Grid cut, 5 um squares, 0.6 um gaps, 1.0 um minimum width
   * - 0.42
     - 54.9%
     - 20.5% (Metal2 and fill)
     - not measured
   * - 0.6
     - 45.5%
     - 19.3%
     - 39.9%
   * - 0.8
     - not measured
     - not measured
     - 36.4%
   * - 1.0
     - 32.6%
     - 18.1%
     - 32.6%

Fixed shapes that must fit whole into a strip miss 35% at any distance. The flow's density fill
settings keep fill 1.0 um from other shapes, which leaves the grid cut at 32.6% as well. Cut at
0.6 um, Metal1, Metal3, Metal4 and Metal5 reached 45.5%, 41.7%, 47.8% and 52.1%, and TopMetal1,
cut at 3.0 um into 10 um squares, 45.9%. The fill stage therefore keeps 0.6 um from drawn metal
and cuts by grid. The clock and pin distances of the specification come on top of it.

The flow's density fill
=======================

The flow's density fill (``density_fill`` with the platform's ``fill.json``) was run in the layout
tool on a copy of the partition's final database, and it works there: it placed 50,639 shapes in
under a second. Its fixed 2 x 5 um shapes, 1.0 um from other shapes, cover little of the strips
between wires.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn (D1)
     - Density fill
     - Together
   * - Metal1
     - 27.02%
     - 1.12%
     - 28.1%
   * - Metal2
     - 9.58%
     - 7.88%
     - 17.5%
   * - Metal3
     - 11.72%
     - 9.13%
     - 20.9%
   * - Metal4
     - 10.10%
     - 13.20%
     - 23.3%
   * - Metal5
     - 18.40%
     - 12.22%
     - 30.6%
   * - TopMetal1
     - 15.48%
     - 14.80%
     - 30.3%

It misses 35% on every metal layer up to Metal5, takes no wider distance for the clock nets and
fills no Activ, so the fill stage does not use it.

Not run
=======

The kit's own filler script fills only inside a seal ring, which a hardened block does not have,
and it offers no distance by net, so it was not run.
