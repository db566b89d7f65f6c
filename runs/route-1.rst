==========================================
R1: both levels routed to GDS and views
==========================================

Run R1 took both levels from placement through clock trees, global and detailed routing, fill, the
final DEF and the GDS with ``make gds views pictures`` (8 threads), with the flow and RTL of commit
860b732. The partition's routed views (LEF abstract and a timing view of each corner, each written in a
session of its own from constraints without driving cells) were built before the top, and the top
placed the partition's GDS unchanged in all four orientations.

The figures below are the flow's own, at the slow corner for setup and the fast corner for hold, on
its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Global-route overflow
     - Router violations
     - Instances
     - Cell and macro area (um2)
   * - ``amp_model``
     - +0.22
     - +0.14
     - 0
     - 0
     - 135,586 (99,711 fill)
     - 498,306
   * - ``mimetite``
     - +0.78
     - +0.12
     - 0
     - 0
     - 259,226 (233,349 fill)
     - 4,883,090

The partition's clock tree shows 1.07 ns of setup skew between the deepest register and the aligned
tap line's clock gate, and the top's 2.18 ns between a hub register and the partition clock pin of
``u_amp2``. Both are within the slack above, but the top's tree does not yet balance the hub registers
to the partitions' internal latency as the plan asks; that stays open.

Not run in R1: the sign-off command on the top (its DRC with the extra rules takes over an hour on this
die), and power sources at the TopMetal2 strap ends for the top's IR drop.
