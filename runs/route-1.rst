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
``u_amp2``. The top's registers reach 3.61 to 3.96 ns and the partitions' registers 3.69 to 3.81 ns,
so the hub registers are balanced to the partitions' internal latency, but the trunk loops west along
the horizontal channel before it reaches the hub (insertion 3.8 ns), which the plan does not intend.

The top's DRC and LVS passed on this GDS. Not run: the top's whole sign-off, and power sources at the
TopMetal2 strap ends for the top's IR drop.
