=============================================
L1: the top's global route and its boundaries
=============================================

Runs L1 laid the top out again from the floorplan to the final database, on commit 863489a's netlist
and partition views and then on the partitions that the later steps produced, each at 8 threads. A
run to the global route takes about a minute and a whole layout about two, so each change below was
judged at the global route, from the congestion map that ``make congestion-mimetite`` draws.

Cause
=====

The global route of run M2 ended with 2,688 tracks of overflow in 1,458 gcells, nearly all on the
vertical layers Metal2 and Metal4: 1,598 tracks in the strip east of the SRAM column, mostly beside
the two wide fading-table SRAMs, and 807 in the south arm of the vertical channel. Three causes were
found.

* The top's TopMetal1 straps, 4 um wide with a pair every 25.2 um, each take a via stack down to every
  Metal1 rail. The stacks close the Metal2 and Metal4 tracks beneath them, about a third of the
  vertical tracks in the channels and the strip.
* The placer put the fading multipliers of lanes 0, 1, 3 and 5 in the strip east of the SRAM column,
  which also carries every vertical route between the lane channels. At the height of table 0 the
  strip held the multiplier of lane 1 and 262 crossing nets, against about 240 free vertical tracks.
* Next to the hub the vertical channel holds about 50 pins of each of the four partitions and the
  reference streams of the north partitions, which pass those of the south ones. Registers held at
  those pins filled it.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Global route overflow (tracks)
   * - run M2
     - 2,688
   * - registers and buffers held at the partition pins and at the output ports
     - 2,371
   * - TopMetal1 pair pitch 50.4 um instead of 25.2
     - 824
   * - each lane's multiplier registers held in its lane channel
     - 350
   * - TopMetal1 open to signals
     - 201
   * - held cells 14 um off the partition edge instead of 6
     - 106
   * - with spare cells and the partition of the context steps, registers held at every partition input
     - 121 to 607 from one partition layout to the next
   * - registers held only at the pins that face the horizontal channel
     - 108
   * - no register held at a partition input
     - 71 to 252 from one partition layout to the next; 252 on the layout of run M3

Tried and dropped, each judged at the global route: soft placement blockages beside the fading tables
and along the channel arms (2,918 against 1,970 before), placement regions for the lane multipliers
(detailed placement failed where two lanes share a channel), the hub registers moved 60 or 120 um
away from the crossing or 25 or 50 um toward it (387 to 719 against 244), and the hub's spare cells
moved out of the vertical channel on a partition of an earlier step (244 against 121, kept in the
candidate, since the vertical channel's share of the hub holds none).

The hub registers that drive the partition inputs are not held at all in run M3. Held at the
``in_data`` pins, their clock gates stood beside them and their clock arrived early, and flat timing
found ``in_data`` reaching the partitions up to 0.067 ns before the partitions' mean clock arrival at
the fast corner, where the port budgets allow no less than zero. Left to the placer, the earliest
arrival is +0.038 ns or later, and all 40 budget rows are met.

Result
======

The layout of run M3 reaches detailed routing with 252 tracks of overflow against 2,688: 169 in the
vertical channel within 160 um of the crossing, 78 in the east strip beside the output registers
and 5 in the west region. Detailed routing ends with no violation. The partition's own global route
overflows by 8 tracks. Zero was not reached: the remaining overflow moves between those gcells from
one layout of the partition to the next, and none of the changes tried at the hub removed it.

The layout of run N4 (Release 1.1, rebuilt byte for byte by run M5), with buffers at the partition
inputs and the clock balanced between the levels, overflows by 167 tracks: 98 in the south arm of
the vertical channel just below the crossing (x 1,920 to 2,010 um, y 870 to 975 um), on Metal2 (70)
and Metal4 (28), and 48 at the channel's west mouth beside the SRAM column (x 830 to 970 um, y 1,030
to 1,120 um), on Metal2 (36) and Metal4 (12); the partition overflows by 2. The global
routes through the south arm's overflowing gcells belong to 84 ``u_references.reference_data`` nets,
which run from the reference registers on the south edge up to the hub, to the hub's ``ref_data``
nets for the lower partitions, which run back down the same arm to those partitions' pins, and to
112 nets of the repair's buffers. Only the vertical layers overflow there; Metal3 is at 77% and
Metal5 at 48%. This was read from the global route's guides and not acted on: the next step is to
keep the lower partitions' reference registers of the hub level with their pins in the south arm,
so that their streams do not pass the arm twice.

.. list-table::
   :header-rows: 1

   * - Picture
     - Run
   * - ``runs/congestion-M2.png``
     - M2, before
   * - ``runs/congestion-M3.png``
     - M3, the first Release 1.1 candidate
   * - ``runs/congestion-N4.png``
     - N4, the layout of Release 1.1 (runs M4 and M5 rebuilt it byte for byte): 167 tracks, with
       buffers at the partition inputs and the clock balanced between the levels; the partition 2

Red gcells overflow, and the shade of the others grows with their usage over Metal2 to Metal5 (M2)
or Metal2 to TopMetal1 (M3). The TopMetal1 supply pitch costs IR drop: the flow's estimate of the
top's drop, fed at the TopMetal2 strap ends, went from 0.17% to 0.29%, within the top's 1.0% share
(sign-off gives 0.196% on run M3, runs/release-3.rst).
