========================================
R1: first layout of Release 2.0
========================================

Run R1 built both levels of Release 2.0 (commit 84ca64e and the settings tried below) from an
empty build folder with the flow's eight threads, signed off the routed partition and tried to route
the top. The partition has the outline of Release 1.3 with its core one row and six sites inside it
(run L1, ``runs/outline-1.rst``), and the top has Release 1.3's floorplan and the clip flags in its
RTL.

Partition
=========

The partition routed with no DRC error and 56.4% placed utilization. Its whole sign-off run (not
``--release``, with ``--record``) passed 29 checks and failed ``rebuilt`` only, because the committed
views were still Release 1.3's. After ``make`` of the partition's hand-off views and a copy into
``views/amp_model/`` (commit 99b4790), ``signoff run --only rebuilt`` passed 7 of 7.

.. code-block:: text

   SIGNOFF FAIL amp_model (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   figures: die_area_um2=9.0906e+05 core_area_um2=8.9635e+05 cell_area_um2=4.5477e+05 power_mw=30.182
            setup_slack_ns=0.29557 hold_slack_ns=0.1126
   PASS  rebuilt      7 of 7 items passed, 1 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (M10)
     - Release 2.0 (R1)
   * - core
     - 868,584 um2
     - 896,348 um2
   * - cells
     - 456,149 um2
     - 454,772 um2
   * - setup, slow (ns)
     - +0.286
     - +0.296
   * - hold, fast (ns)
     - +0.115
     - +0.113
   * - power (mW)
     - 29.90
     - 30.18

Top
===

The top's global route ended one track over its derated capacity, and the detailed route stage stopped
there, as it must. The over-full gcell was 7.2 um square at the north-west corner of the hub, where the
clock and ring nets turn from the vertical channel into the horizontal one, with a horizontal capacity
of 13 and a usage of 14. The router reported free tracks at it (GRT-9010). Release 1.3's top, with
the same floorplan, had ended with none, and the partition's earlier build in run F4, with Release
1.3's outline and RTL, also left the top one track over. Each change below was one further build of
the top through global route.

.. list-table::
   :header-rows: 1

   * - Change to the top's settings
     - Global route
     - Where
   * - none
     - 1 track over
     - hub, north-west corner
   * - one site of padding in global placement
     - 181 tracks over
     - hub and channels
   * - no repair in the global route stage
     - stopped: hold -0.085 ns at the global route
     - n/r
   * - 45% of Metal3 kept for pin access (50%)
     - 5 tracks over
     - horizontal channel's west mouth
   * - 100 rounds of rip-up (30)
     - 1 track over; the router stops after six rounds either way
     - hub, north-west corner
   * - 10% of Metal5 kept (15%)
     - 5 tracks over
     - horizontal channel's west mouth
   * - 55% of Metal2 and 40% of Metal3 kept
     - 1 track over
     - a gcell with a capacity of 3 at the north-west corner of ``u_amp1``

None was kept. The overflow moves with small changes and stays between one and five tracks, in gcells
that straddle a partition corner or the channel's mouth, where little capacity is left. The top's
routing therefore has no margin at these places, and Release 1.3's clean route was not a robust one.
The next step is to give the hub's corners and the west mouth capacity by design, rather than by a
setting that moves the overflow.

Not run: the top's detailed route, sign-off, hand-off views and flat timing, and the partition's
release bars (``--release``). The partition's density DRC ran separately (``make density-amp_model``).
