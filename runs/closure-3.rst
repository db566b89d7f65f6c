================================================================
Runs O1 and O2: the global route without overflow at both levels
================================================================

Question
========

The layout of Release 1.1's candidate (runs N4 and M5) reaches detailed routing with 167 tracks of
global route overflow at the top and 2 in the partition, where the plan starts detailed routing only
from a global route without overflow (``runs/closure-2.rst``). What closes the remaining tracks?

How the runs were made
======================

Runs O1 are local builds at 8 threads, each in its own folder and working tree, from the floorplan of
the changed level to the global route (about five minutes for the top) and, where noted, to the final
database. Each variant was judged by the router's final overflow after the repairs of the global
route stage, and by the congestion map (``make congestion-LEVEL``), whose total equals the router's.
The gcells were read from the router's congestion reports, and the usage of each layer from the
global route's grid, for the rows of the vertical channel's south arm.

Cause
=====

The 98 tracks of the south arm lay in the rows of the lower partitions' pins (y 885 to 960 um),
where the routes along the channel pass the pin fields of both lower partitions. In those rows the
arm's vertical tracks on Metal2 and Metal4 were in use to the last track, while TopMetal1 had a few
free. Two things took tracks there:

* Each of the three TopMetal1 straps in the channel drops a via stack to every Metal1 rail of its
  net. With ten cuts across the 4 um strap (``via1_2_4000_440_1_10``), every stack's Metal2, Metal3 and
  Metal4 pads were 4 um wide, and closed about nine tracks of Metal2 and nine of Metal4 at every
  other row. The same stacks stood in the channel's west mouth beside the SRAM column, whose 48
  tracks went with them.
* The antenna diodes of the top, one beside every partition input and one beside every gate that a
  partition output drives, had been placed for long nets into and out of the partitions. Since the
  pin buffers (section Cells at the boundaries of the specification), 404 of them sit on stubs of
  about 14 um between a partition pin and its buffer, and they filled the rows of the pin fields:
  on the layout with two-cut stacks, the arm's 20 um row at y 920 um held 87 cells, 38 of them
  diodes, at 99% of the row's area.

Variants
========

.. list-table::
   :header-rows: 1

   * - Variant
     - Top overflow (tracks)
     - Partition overflow
     - Kept
   * - Release 1.1 candidate (N4; rebuilt byte for byte here)
     - 167
     - 2
     -
   * - via stacks of two cuts at the top (``add_pdn_connect -max_columns 2``)
     - 2
     - 2
     - yes
   * - and in the partition
     - 1 (south arm, x 1,994 um, y 907 um)
     - 0
     - yes
   * - one cut at the top
     - 0
     - 0
     - no: the flow's IR estimate of the top rose to 0.47%, against 0.27% with two cuts and 0.09%
       with ten, too near the top's 1.0% share once sign-off's figure, about twice the flow's, is
       counted; and single cuts leave no spare on a supply via
   * - two cuts, and the lower partitions' hub reference registers held 75 um below their pins
     - 11
     - 0
     - no
   * - two cuts, and the reference streams kept to Metal4 to TopMetal1 (``set_net_routing``)
     - 1 (a horizontal edge at the crossing)
     - 0
     - no
   * - the same with Metal3 to TopMetal1
     - 2
     - 0
     - no
   * - the same with Metal4 to TopMetal1, and the channel's west ground strap taken out with its vias
     - 2
     - 0
     - no
   * - TopMetal1 straps in pairs 2 um apart, so that the channel holds one pair
     - the grid generator could not join the rails between the SRAMs (PDN-0179)
     - 0
     - no
   * - the global router's ``-use_cugr``
     - 1, byte for byte the same route: the option has no effect in this router
     - 0
     - no
   * - two cuts at both levels, and no diode on a stub to a pin buffer (32 diodes stay, on the
       clock and scan partition inputs)
     - 0
     - 0
     - yes (run O2)

Result
======

Run O2 built both levels with ``make gds views pictures`` from commits c2f0c82 (two-cut via stacks),
e834de5 (no diodes on the pin buffer stubs) and f089e33 (detailed routing starts only from a global
route without overflow), and gave the same final DEFs, byte for byte, as the kept variant above. The
partition's first global route ends with 3 tracks of overflow and the top's with 1; the reroutes that
follow the repairs of the global route stage end with none at both levels, and the congestion map,
which the detailed route stage now reads and stops on (FLW-0971), counts 0 tracks at both. Detailed
routing ends with no violation at both levels. In the rows of the lower pin fields the top now
holds 60 cells at 91% of the row's area at y 920 um, 5 of them diodes (the area shares count the
cells' outlines over the channel's width).

The flow's IR estimate of the top, at the TopMetal2 strap ends, rose from 0.29% to 0.55% on VDD, and
the partition's from 0.04% to 0.11%; sign-off's figures are in ``runs/release-5.rst``. The check
before detailed routing was seen to fail on the top of Release 1.1's candidate:
``The global route overflows by 167 tracks, over the limit of 0`` (FLW-0971, exit 1).

.. list-table::
   :header-rows: 1

   * - Picture
     - Run
   * - ``runs/congestion-N4.png``
     - N4, before: 167 tracks at the top
   * - ``runs/congestion-O2.png``
     - O2, after: no overflow at the top
   * - ``runs/congestion-amp_model-O2.png``
     - O2, after: no overflow in the partition
