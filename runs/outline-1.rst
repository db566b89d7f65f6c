===========================================
U1: outlines for a smaller die at placement
===========================================

Run U1 tried smaller dies for Release 2.0 through placement and global route, and took the
partitions through detailed routing where the global route allowed it. It ran in a private build on
commits after 29d5037 with the flow's eight threads, and each trial changed only the outline settings
named below. The die of Release 1.3 is 3,038.4 by 2,032.38 um (6,175,180 um2). Its partition
(981.6 by 926.1 um, core 10.08 and 11.34 um inside the outline) holds the placed cells at 57.4% of its
core, above the specification's 56%.

Partition
=========

The partition's own placed cells should set its core at 56%. A core one row and six sites inside
the outline, where the outline carries only the pins, would give about 1.5% of the die back. Every trial kept
the array's schedule and the released synthesis settings unless noted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Outline (um)
     - Placed cells and SRAM
     - Global route
     - Result
   * - high synthesis effort
     - 964.8 by 907.2
     - 496,185 um2 (57.5%)
     - not run
     - 0.6% less than the released netlist at placement
   * - high synthesis effort
     - 978.72 by 918.54
     - 496,185 um2
     - 10 tracks over
     - stopped before detailed routing
   * - released netlist
     - 978.72 by 918.54
     - 499,492 um2 (56.4%)
     - 0 after repair
     - routed, setup +0.34 ns (flow's estimate), no DRC error
   * - released netlist
     - 991.2 and 993.12 by 907.2
     - 498,373 um2 (56.2%)
     - 1 track over, also at a placement density of 0.66
     - stopped before detailed routing
   * - released netlist
     - 1,001.76 by 907.2
     - 498,026 um2 (55.6%)
     - 3 tracks over
     - stopped before detailed routing
   * - one site of padding in global placement
     - 993.12 by 907.2
     - 504,431 um2 (56.8%)
     - 0
     - routed, setup +0.32 ns, no DRC error

The global route of the partition ends a few tracks over its derated capacity at scattered gcells in
the array, where the router reports free tracks (GRT-9010). One site of padding beside each cell in
global placement cleared it, and is kept.

Top
===

A partition 18.9 um lower (one pitch of the top's Metal5 strap pair, so the straps keep their places
against the partition edges) makes the die 37.8 um lower. A 3:2 outline then needs a die about 50 um
narrower, which must come out of the SRAM column's width, since the partitions are set by their
cells.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Change
     - Result
   * - die 1
     - 2,972.16 by 1,976.94
     - north and south strips of 30 um, strap offsets moved with the partitions
     - power grid not built: a strip of 15 um of rows holds one TopMetal2 and one Metal5 strap, one
       supply
   * - die 2
     - 2,988.0 by 1,994.58
     - SRAM column 871.68 um wide (945.12 in Release 1.3)
     - power grid not built until row pieces under 30 um, beside the fading tables, were removed; then
       3,247 tracks of global route overflow at the horizontal channel's west mouth, beside fading
       table 1, and in the 33 um beside fading table 0
   * - die 3
     - 3,013.44 by 1,994.58
     - SRAM column 897.12 um wide
     - 363 tracks of overflow at the channel's west mouth and at the hub
   * - die 4
     - as die 3
     - lane channel 2 centred on the horizontal channel (channels 118 and 178 um high instead of 142)
     - 1,184 tracks of overflow, at the same places

Release 1.3's top routed with no overflow, with 103 um between the fading tables and the partitions
and 192 um beside the delay lines. That strip carries every vertical route between the lane channels,
the fading multipliers' outputs and the port sums into the horizontal channel, and it does not fit in
two thirds of its width. The 56% rule set the partition's core larger than Release 1.3's, so the die
could only shrink by the column's width, and that fails at global route.

Release 2.0 therefore keeps the die of Release 1.3. The partition's core moved out to one row and six
sites from its outline, which put the placed cells at 56%, was routed in run V1 and then taken back,
because the fill could no longer meet the density rules (``runs/layout-1.rst``). The die-area goal
stays open (``signoff/pending``).

Not run: no top trial went to detailed routing, since each overflowed, and the strips were not tried
apart from the strap positions.
