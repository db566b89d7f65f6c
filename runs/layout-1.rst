=======================================
V1 and V2: first layouts of Release 2.0
=======================================

Runs V1 and V2 built both levels of Release 2.0 from empty build folders with the flow's eight
threads, signed off the routed partition and tried to route the top. The top has Release 1.3's
floorplan and the clip flags in its RTL. In V1 (commit 84ca64e) the partition had the outline of
Release 1.3 with its core one row and six sites inside it and one site of padding in global placement
(run U1, ``runs/outline-1.rst``); V2 took that back to Release 1.3's core.

Partition
=========

V1's partition routed with no DRC error and 56.4% placed utilization. Its whole sign-off run (not
``--release``, with ``--record``) passed 29 checks and failed ``rebuilt`` only, because the committed
views were still Release 1.3's; after the views were renewed (commit 99b4790), ``--only rebuilt``
passed 7 of 7. The density DRC of its filled GDS (``make density-amp_model``) then failed three global
minimums besides the pending TopMetal2 row:

.. code-block:: text

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'

The rows now reached the margin that the fill had used: Activ fill fell from 3.97% to 1.63% of the
die, because Activ fill goes only where no cell stands, and the padded placement spread the wiring, so
Metal2 fill fell from 26.02% to 19.58% and Metal3 fill from 24.88% to 19.67%. Without the padding the
array's global route ended one track over. V2 therefore went back to Release 1.3's core and placement
settings, and its fill is that of run F4 (Metal2 35.60% with the drawn metal).

V2's partition (commit cf4b2b3) routed with no DRC error. Its whole sign-off run gave **SIGNOFF PASS**
of 30 checks (not ``--release``, with ``--record``). Its ``rebuilt`` check had compared the committed
views with hand-off views of V1 that were still in the build, so the hand-off views were made again
from V2, copied into ``views/amp_model/`` (commit 70ae890), and ``--only rebuilt`` passed 7 of 7. Its
density DRC failed only the pending TopMetal2 row.

.. code-block:: text

   SIGNOFF PASS amp_model: 30 passed; not applicable: frozen, levels, faults, record
   figures: core_area_um2=8.6858e+05 cell_area_um2=4.5616e+05 power_mw=29.906 setup_slack_ns=0.29997
            hold_slack_ns=0.13486
   OPEN  drc          3 of 4 items passed, 662 s   (amp_model-density: TM2.c, pending)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (M10)
     - V1, core moved out
     - V2, Release 1.3's core
   * - core
     - 868,584 um2
     - 896,348 um2
     - 868,584 um2
   * - cells
     - 456,149 um2
     - 454,772 um2
     - 456,160 um2
   * - setup, slow (ns)
     - +0.286
     - +0.296
     - +0.300
   * - hold, fast (ns)
     - +0.115
     - +0.113
     - +0.135
   * - power (mW)
     - 29.90
     - 30.18
     - 29.91
   * - density rules of the partition alone
     - TM2.c only (pending)
     - AFil.g, M2.j, M3.j and TM2.c
     - TM2.c only (pending)

Top
===

The top's global route ended one track over its derated capacity, and the detailed route stage stopped
there, as it must. The over-full gcell was 7.2 um square at the north-west corner of the hub, where the
clock and ring nets turn from the vertical channel into the horizontal one, with a horizontal capacity
of 13 and a usage of 14. The router reported free tracks at it (GRT-9010). Release 1.3's top, with
the same floorplan, had ended with none, and the partition's earlier build in run F4, with Release
1.3's outline and RTL, also left the top one track over. Each change below was one further build of
the top through global route, with V1's partition unless noted.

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
   * - none, with V2's partition
     - 3 tracks over
     - the same gcell at ``u_amp1``'s corner

None was kept. The overflow moves with small changes and stays between one and five tracks, in gcells
that straddle a partition corner or the channel's mouth, where little capacity is left. The top's
routing therefore has no margin at these places, and Release 1.3's clean route was not a robust one.
The next step is to give the hub's corners and the west mouth capacity by design, rather than by a
setting that moves the overflow.

Not run: the top's detailed route, sign-off, hand-off views and flat timing, and the partition's
release bars (``--release``).
