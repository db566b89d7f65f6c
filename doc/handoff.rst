=====================
Mimetite-IMD hand-off
=====================

Mimetite-IMD comes to the chip as one hard block, ``mimetite``, in IHP SG13G2 at 133 MHz. It holds
nine SRAMs and four placements (``u_amp0`` to ``u_amp3``) of the amplifier-model partition
``amp_model``. Its west edge takes the carrier bus from the carrier generator, its east edge drives
the DAC interface, its south edge takes the reference streams from the capture interface, and its
north edge takes the clocks, the resets, the configuration ring and the test signals. What the block
does at its ports and registers is given in the interface document, and how it is built in the
specification.

Every figure here names the run that made it. Most come from run M6 (commit a1b07f0), the release
run of Release 1.1; those of run M2 are from Release 1.0 (commit 0e6e44d) and hold where the block
did not change since. The last section names the report or script behind each of them, so that you can refresh them
from a later run.


Outline and placement
=====================

The block is a rectangle from (0, 0) to (3,038.4, 2,032.38) um, 6.18 mm2, with its origin at the
lower-left corner. Place it in R0. Each edge then faces the neighbour whose pins it carries, and the
port budgets below assume that each neighbour sits against its edge. A mirrored or turned placement
points the carrier, output or reference pins away from their neighbour.

The block has wires on every layer from Metal1 to TopMetal2 across its whole area: signals on
Metal1 to TopMetal1, and supply straps on Metal5, TopMetal1 and TopMetal2. Route the chip's nets
around it.


Pins
====

Every signal pin touches the die edge. The carrier pins enter in five groups, each level with one
lane channel of the SRAM column behind the west edge, so lane ``l`` (``car_data[24l+23:24l]``) meets
its own delay line. Lanes 1 and 2 share a channel, and ``car_valid`` enters with lane 3. On the east
edge each port's ``out_data`` is followed by its ``out_valid``, level with the horizontal channel
between the partitions. On the south edge each port's ``ref_data`` is followed by its ``ref_valid``,
under the vertical channel. The 42 north pins sit above the vertical channel with the two clocks in
the middle, the ring input, scan inputs, ``scan_en`` and ``rst_n`` west of them, and ``ring_rst_n``,
``test_mode``, the scan outputs and the ring output east of them.

The table is generated from the routed DEF by ``flow/pin_table.py``::

    python3 flow/pin_table.py --def build/mimetite/final.def --run M6 --out doc/handoff_pins.rst

.. include:: handoff_pins.rst


Supplies
========

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the slow corner and 1.32 V at
the fast one). The SRAMs' array supply is joined to ``VDD`` inside the block, and there are no power
domains. The supply pins are the horizontal TopMetal2 straps of the top's grid, 8.0 um wide, with
``VDD`` and ``VSS`` alternating 25.2 um apart (``flow/mimetite/pdn.tcl``). Every strap runs the full
width of the die.

Your supply ring must join every strap at both ends, on the west edge (x from 0 to 2 um) and on the
east edge (x from 3,036.4 to 3,038.4 um), where each strap's pin has an end piece. The sign-off's IR
analysis held the supply at exactly those 158 points (78 on ``VDD``, 80 on ``VSS``) and at no other
place. The north and south edges carry no supply pin. The four ``VDD`` pieces that stop short of the
edges lie in the strips north and south of the partitions, are joined by vias to the TopMetal1 straps
below them, and need no connection from you.

On the top testbench's sustained workload the block draws 205.8 mW at the typical corner (1.20 V,
25 C, run M6), of which each partition takes 29.90 mW. That is 172 mA into ``VDD`` and out of
``VSS``, or 4.4 mA per ``VDD`` strap on average. Glitch power is not included, because the activity
comes from a simulation without cell delays.

The specification allows a static drop of 3% per rail and shares it between the block's two levels:
2.0% (24 mV) inside the partition and 1.0% (12 mV) in the top's grid, counted from the strap ends.
The whole 3% is spent inside the block, so none of it is left to the chip. Your drop up to the strap
ends comes on top of it, out of your own budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Static drop, run M6
   * - top grid, from the strap ends to the partitions' pins and the top's cells
     - 1.0% (12 mV)
     - ``VDD`` 0.35% (4.17 mV), ``VSS`` 0.26% (3.07 mV)
   * - partition, from its TopMetal1 pins to its cells
     - 2.0% (24 mV)
     - ``VDD`` 0.11% (1.30 mV), ``VSS`` 0.12% (1.43 mV)

The current density of every strap, rail and via of both levels is within the technology LEF's DC
limits, the worst being a Metal1 rail of the top at 0.20 of its limit (run M6). The top's drop
rose from 0.19% in run M5 when its via stacks down to the rails went from ten cuts to two, which the
global route needed (specification, section Power grid); it peaks at the hub's clock buffers in the
vertical channel.


Clocks
======

``clk`` is the sample clock at 7.518 ns (133.0 MHz) and ``ring_clk`` the configuration ring clock at
40 ns (25 MHz). In mode ``shift`` both run at 40 ns. The two are asynchronous, so declare them as
unrelated clocks in your constraints. Each port is timed against one clock only, and every path
between the two clocks lies inside the block, where the 81 crossings of the top passed the sign-off's
crossing check (run M6) and each partition's passed at its own level.

Both clocks run from their north pins down the vertical channel to the hub, which drives the four
partitions' clock pins and the trees of the top's own registers (see the specification, section
Clock trees). The port budgets count from the mean clock arrival at the top's registers, which the
table gives with the earliest and latest arrival at any of them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival after the pin, run M6 (ns)
     - Earliest and latest register (ns)
     - Port registers from the mean, at most (ns)
   * - ``clk``
     - slow (1.08 V, 125 C)
     - 1.931
     - 1.819 to 2.037
     - 0.087
   * - ``clk``
     - typical (1.20 V, 25 C)
     - 1.254
     - 1.192 to 1.318
     - 0.051
   * - ``clk``
     - fast (1.32 V, -40 C)
     - 0.869
     - 0.828 to 0.910
     - 0.031
   * - ``ring_clk``
     - slow
     - 1.248
     - 1.179 to 1.257
     - 0.069
   * - ``ring_clk``
     - typical
     - 0.815
     - 0.737 to 0.825
     - 0.078
   * - ``ring_clk``
     - fast
     - 0.574
     - 0.493 to 0.584
     - 0.081

So the top's ``clk`` registers lie within 0.218 ns of each other at the slow corner. The
partition's own tree reaches its registers 1.617 ns after its clock pin on average at the slow
corner, within 0.175 ns of each other (run M6, partition sign-off, with the driver that the top
gives its clock pin), and the top's registers that talk to the partitions are clocked with the
partitions' registers: within 0.007 ns (``clk``) and 0.010 ns (``ring_clk``) of them at the slow
corner and 0.012 and 0.007 ns at the fast one (run M6, clock report).

Assume the mean arrival as the block's clock latency. Give it to your tree builder as the insertion
delay of the ``clk`` and ``ring_clk`` pins, so that the registers of the carrier generator, the DAC
interface and the capture interface get their edge together with the block's port registers. Where
your tool takes one figure, use the slow corner's (1.931 ns and 1.248 ns), and check hold at the fast
corner with that corner's figure. These figures changed from Release 1.0 (2.341 and 0.975 ns at the
slow corner, run M2), because the top now balances its clock with the partitions' in each build.
The sign-off drove both clock pins, like every other input, from an ``sg13g2_buf_4``, and the clock
slew at the top's registers was at most 54 ps at the typical corner (run M6). Drive the clock pins at
least as strongly.


Port timing
===========

Every port budget counts from the mean clock arrival above. An input budget is the time that your
side may take after that arrival to bring the data to the pin, and an output budget the time that
your side needs between the pin and your register. Every minimum delay is zero, so an input may
change right after the edge, and the block holds an output for a zero hold requirement at your end.
The sign-off drove each input from an ``sg13g2_buf_4`` and loaded each output with 20 fF. The
partition inside is signed off with the loads and drivers that the top gives its ports.

Slack is what the block's layout left beyond the budget. Build your side to the budget, not to the
budget plus the slack, because the slack changes with every layout of the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in mode ``func``
     - Setup slack, slow corner, run M6 (ns)
     - Hold slack, fast corner, run M6 (ns)
   * - ``car_data``, ``car_valid``
     - ``clk``
     - input 3.4 ns
     - +2.045
     - +0.134
   * - ``ref_data``, ``ref_valid``
     - ``clk``
     - input 4.1 ns
     - +1.650
     - +0.148
   * - ``out_data``, ``out_valid``
     - ``clk``
     - output 3.0 ns
     - +3.213
     - +0.187
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - input 20 ns
     - +13.555
     - +0.147
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - output 20 ns
     - +18.577
     - +0.156
   * - ``scan_in[7:0]``
     - ``clk``
     - input 3.6 ns
     - +2.191
     - +0.179
   * - ``scan_out[7:0]``
     - ``clk``
     - output 3.6 ns
     - +1.647
     - +0.311
   * - ``scan_in[8]``
     - ``ring_clk``
     - input 20 ns
     - +18.433
     - +0.299
   * - ``scan_out[8]``
     - ``ring_clk``
     - output 20 ns
     - +18.363
     - +0.391
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most 7.518 ns from the pin to the reset synchronizers, no hold check
     - +5.854
     - none

In mode ``shift`` every data, ring and scan port has a budget of 20 ns on its clock. The worst setup
slack there is +13.555 ns (``ring_in_valid``) and the worst hold slack +0.134 ns (``car_data[11]``),
and the resets reach every register's clear with +0.946 ns of recovery slack (run M6).

The thinnest figures are the holds of the carrier, ring and reference inputs, +0.134 ns at the fast
corner on ``car_data[11]``, +0.147 ns on ``ring_in_valid`` and +0.148 ns on ``ref_data[10]``, and of
the scan inputs into the partitions, +0.179 ns on ``scan_in[5]`` into ``u_amp2``, so keep the outputs
of the carrier generator, the ring master, the capture interface and the tester from changing before
the block's clock edge. Flat timing across both levels (run M6) gives +0.068 ns as its worst hold at
the fast corner, on the removal check from the ring reset synchronizer to the ring tail's
registers, inside the top. Release 1.0's flat figure of +0.044 ns on
``car_data[13]`` was flat timing's own error, which counted the port delays from another register
than the top's sign-off does (run F3).


Reset
=====

``rst_n`` resets the ``clk`` domain of the top and of every partition, and ``ring_rst_n`` the ring
domain. Both are active low and asserted asynchronously, and each level releases them through its own
two-flop synchronizers. Hold each of them low for at least 240 ns (six ``ring_clk`` periods) with both
clocks running, alone or together. The release order of the two is free.

The first edge at which a domain accepts a transfer is the third edge of its clock after the release.
A carrier beat, reference sample or ring byte sampled before it is ignored, and the first carrier
beat after it is phase 0. The partitions can leave reset one or two ``clk`` edges apart from the
top, because the release is bounded to one ``clk`` period within each level but not between them.
The data path does not notice this. After a ring reset every ring node forwards nothing until it has
seen ``ring_in_valid`` low for one cycle, so hold ``ring_in_valid`` low during the reset. A ring
command that reaches a node while that node's ``clk`` domain is in reset is refused. The interface
document, section Resets, gives what each reset clears and what happens to a transfer in flight.


Test
====

Scan is full, with mux-D scan flops, and every clock gate takes ``scan_en`` as its test enable.
``test_mode`` bypasses the reset synchronizers, so that the raw resets reach every register's clear.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.518 ns, ``ring_clk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns (25 MHz)

In mode ``shift`` the tester drives the resets directly, and releases them with the clocks stopped.
The sign-off timed these two modes only (run M6). No test patterns are generated in this repository,
and a capture cycle with ``test_mode`` high is not a mode of its own in the constraints.

There are nine chains. Each stays on one clock and ends on a flop with a reset, so every
``scan_out`` is known after reset. Each ``clk`` chain of the top starts with two chains of one
partition and ends with the top's own flops, and the ring chain runs through the ring chains of all
four partitions. A lockup latch (``scan_lockup``, an ``sg13g2_dllrq_1``) follows every partition
chain. It is open while the partition's clock is low, so clock skew between the levels cannot carry
a bit through two flops at one edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order, from ``scan_in``
     - Flops
     - Lockup latches
   * - 0, 2, 4, 6
     - ``clk``
     - partition chains 0 and 1 of ``u_amp0``, ``u_amp1``, ``u_amp2`` and ``u_amp3`` in turn
       (503 flops each), then 323 (chain 2) or 324 top flops
     - 1,329 (chain 2) or 1,330
     - 2
   * - 1, 3, 5, 7
     - ``clk``
     - partition chains 2 and 3 of the same partitions, then 323 (chain 7) or 324 top flops
     - 1,329 (chain 7) or 1,330
     - 2
   * - 8
     - ``ring_clk``
     - the ring chains of ``u_amp0`` to ``u_amp3`` (157 flops each), the ring tail's 9 flops, then
       the ring head's 157
     - 794
     - 4

The chains are stitched by location after a first global placement (``flow/scan_stitch.tcl``), and
the order of every flop and latch stands in the flow's chain report
(``build/mimetite/reports/ihp-sg13g2/mimetite/base/scan_chains.rpt``, run M6). At 25 MHz a load of
the longest chain takes 1,330 shifts, 53.2 us. Each chain has its own ports, so the nine can shift
at once. The project's scan shift simulation passed every chain, bit for bit, on the final
netlists of both levels (run M6).

Scan enable
-----------

``scan_en`` drives the ``SCE`` pin of 11,432 scan flops and 109 clock gates over both levels, the
partitions' through their own ``scan_en`` pins. It is constant in both modes, so the sign-off does
not time it. ``flow/scan_enable_arrival.tcl`` times it instead, flat across both levels with the
hand-off's netlists, parasitics and resolved constraints of mode ``shift``, with the case analysis
on ``scan_en`` lifted and the same ``sg13g2_buf_4`` driving it. The table gives its figures from
run M6. Times count from a change of ``scan_en`` at its pin and from the ``clk`` or ``ring_clk``
edge at the clock pin that captures each flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (ns)
     - Fast corner (ns)
   * - latest arrival at a scan flop or clock gate (``u_lane0``)
     - 9.558
     - 3.386
   * - latest arrival inside a partition (``u_amp1``), and at its ``scan_en`` pin
     - 6.713, 3.515
     - 2.480, 1.331
   * - change at the pin before the capture edge, at least (``u_lane0``)
     - 8.316
     - 2.911
   * - hold slack if ``scan_en`` changes at a clock edge at the pin (``u_hub``)
     - -0.733
     - -0.479
   * - latest arrival after the shift edge, changed within the shift window
     - 31.583
     - 24.298
   * - setup slack against the next shift edge, changed within the shift window
     - +9.658
     - +16.177
   * - hold slack, changed within the shift window
     - +1.099
     - +0.346

The shift window is the one that the constraints of mode ``shift`` give every scan input: from the
mean clock arrival of section Clocks to 20 ns after it. The tester rule follows from the table:

* Change ``scan_en`` within the shift window of a shift cycle, as you change ``scan_in``. It has
  then settled at every scan flop and clock gate 31.583 ns after that cycle's edge, so one shift
  cycle of 40 ns between the change and the capture edge is enough, and the capture pulse may
  follow in the next cycle. The same holds for the change back to 1 after the capture.
* Never change ``scan_en`` at a clock edge. Changed less than 0.733 ns after a ``clk`` edge at the
  pin, it can reach the nearest flops within their hold time of that edge.
* For a capture pulse at the functional period, ``scan_en`` must be at its new value at its pin
  8.316 ns before the capture edge and must not change earlier than 0.733 ns after the preceding
  ``clk`` edge. At least two ``clk`` periods of 7.518 ns must then pass between the edge after
  which it changes and the capture edge.

The ``scan_en`` tree of the top is the slow part. Its deepest branch, to lane 0's carrier sample
registers, takes 9.558 ns at the slow corner (9.100 ns to lane 5's multipliers in run M5, 10.388 ns
to lane 0 in run M2), while every
partition's own tree adds at most 3.3 ns after its pin.


Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``, and a manifest of all
of them. ``CORNER`` is ``slow``, ``typ`` or ``fast``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.lef``
     - the GDS and the LEF abstract
   * - ``LEVEL_CORNER.lib``
     - Liberty timing view of mode ``func``
   * - ``LEVEL_shift_CORNER.lib``
     - Liberty timing view of mode ``shift``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the netlist, without and with supply pins
   * - ``LEVEL_CORNER.spef``
     - SPEF parasitics
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - the constraints of each mode, resolved for the corner

Each timing view is written in a session that loads its own corner alone, from the constraints of
its mode without driving cells. A view of mode ``shift`` differs from the ``func`` one where
``scan_en`` and ``test_mode`` are high. With ``test_mode`` high the resets reach every register's
clear, so ``rst_n`` has recovery arcs on ``ring_clk`` as well as on ``clk``. Use the ``shift`` views
to time the scan ports and the resets in mode ``shift``.

The constraints count each port budget from the register nearest the mean clock arrival at the
routed level, and that register differs between corners. Each corner's file names its own register
as ``-reference_pin``, with the mean arrival in a comment above it, so read each file with the
parasitics and Liberty views of its own corner. ``make handoff`` reads each timing view back against
its abstract, its netlist and its mode's constraints (``tests/liberty_readback.tcl``), and runs the
``scan_en`` timing of section Scan enable on the hand-off's own files.

For the block you need the ``mimetite`` level.


What the views leave out
========================

Release 1.3 carries its own fill, and the block's fill is final. Both levels are filled in their GDS
(specification, section Fill), and the block meets the kit's density rules by itself. The figures
are in section Release 1.3 below. Keep the chip's fill out of the block's outline, which is the
``prBoundary`` of its GDS and the ``SIZE`` of its LEF at the placement. Either exclude hard-block
instances in your fill tool, or draw the kit's no-fill datatype (23) of Activ and of Metal1 to
TopMetal2 over the outline in your own cell, which the kit's filler scripts honour. Do not draw
GatPoly no-fill (5/23) over the whole block, because GFil.i limits a GatPoly no-fill area to 400 by
400 um. Your fill may come up to the outline, since the block's fill keeps the kit's fill-to-fill
space from it (0.5 um on Metal1 to Metal5, 3.0 um on TopMetal1 and TopMetal2, 1.0 um on Activ).

The fill is in the GDS alone. The DEF, the SPEF and the timing views have none of it, and the
sign-off's parasitics are extracted without it. The bound on its effect is in section Release 1.3.

The top's DRC and LVS took the partitions and the SRAMs as black boxes (run M6). A release run of
the top's DRC leaves out the kit's extra rules, as the sign-off command does above 10,000 cells. Each partition was
checked at its own level, and the SRAMs are the kit's. A run of your decks on the whole block is the
first to see them together.

These items stand open:

* The size. The partition is 31,310 cells after synthesis against its estimate of 18,000 at
  ``MEMORY_DEPTH`` 2, so the block holds 138,679 logic cells over both levels against the planned
  85,000, and the die is 3,038 by 2,032 um instead of 2,715 by 1,810 (run M6). Both levels meet their locked outline goals.
* Six mutants of the sign-off's draw survive at the two levels, and the mutant notes of the
  testbench give the reason why no test reaches each of them.
* The sign-off's RTL check is not a full proof. In the partition 263 of 6,719 compare points and at
  the top 336 of 11,362 (the multipliers) rest on 20,000 random cycles (runs M2 and M6, 262 in the
  partition in M5). Run E1 proves every
  multiplier unit equal to its RTL on its own, and cut from the placed and final netlists, except
  the multiply-accumulate array, which is proved on its own only.
* The sign-off does not time ``scan_en``, which is constant in both modes. Only the project's own
  run in section Scan enable does, and the tester rule there rests on it.
* Release 1.2 uses 40 of the top's spare cells for the clip flags, and the four flags are on no
  scan chain (see Release 1.2 below). From Release 2.0 the flags are base-layer registers on the
  top's scan chains.
* Two Metal1 rail stretches of 48 um in the partition are fed from one end (run I1). Their drop is
  a fortieth of the partition's share.


Changes on the routed build
===========================

The flow has one scripted stage that changes a routed design, the repair after detailed routing.
``tools/routed_repair.tcl`` is the flow's hook after detailed routing (set in ``tools/flow.mk``), so it
runs inside the detailed route stage that ``make route-LEVEL`` rebuilds. It repairs setup, hold,
slew, capacitance and fanout on extracted parasitics, with margins of 0.2 ns for setup and 0.1 ns
for hold (``ROUTED_REPAIR_MARGINS`` in ``flow/common.mk``) and with the 12% of extra wire capacitance
of the sign-off's slow corner on the nets near its target. It then routes and extracts again, and
reports the slack. ``make final-LEVEL`` and ``make gds-LEVEL`` then write the DEF and GDS again, and
``make views`` the partition's views for the top. The stage resizes and adds cells, and it works on
the global route's database rather than on the signed-off one, so its result is neither a metal-only
change nor a patch of the signed-off layout.

Both levels hold spare cells for metal-only fixes, in clusters of ten with every input tied low and
every output open: two flops (``sg13g2_dfrbp_1``), a mux (``sg13g2_mux2_2``), five gates, an
inverter (``sg13g2_inv_4``) and a buffer (``sg13g2_buf_4``), with three ``sg13g2_tielo`` cells. Cells
are named ``spare_REGION_CLUSTER_INDEX_KIND``, and ``spare_cells.rpt`` in each level's reports folder
gives the site of every cluster. The counts below are from run M6 (commit a1b07f0).

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Clusters
     - Flops
     - Muxes
     - Gates
     - Inverters
     - Buffers
     - Spares
   * - partition
     - multiply-accumulate array
     - 25
     - 50
     - 25
     - 125
     - 25
     - 25
     - 250
   * - partition
     - LMS updater
     - 13
     - 26
     - 13
     - 65
     - 13
     - 13
     - 130
   * - partition
     - tap line
     - 12
     - 24
     - 12
     - 60
     - 12
     - 12
     - 120
   * - partition
     - total, 1.51% of 33,208 placed cells
     - 50
     - 100
     - 50
     - 250
     - 50
     - 50
     - 500
   * - top
     - strip east of the SRAM column
     - 13
     - 26
     - 13
     - 65
     - 13
     - 13
     - 130
   * - top
     - horizontal channel beside the hub
     - 9
     - 18
     - 9
     - 45
     - 9
     - 9
     - 90
   * - top
     - output registers
     - 4
     - 8
     - 4
     - 20
     - 4
     - 4
     - 40
   * - top
     - reference registers
     - 4
     - 8
     - 4
     - 20
     - 4
     - 4
     - 40
   * - top
     - ring head and tail
     - 4
     - 8
     - 4
     - 20
     - 4
     - 4
     - 40
   * - top
     - total, 1.53% of 22,184 placed cells
     - 34
     - 68
     - 34
     - 170
     - 34
     - 34
     - 340

Each placement of the partition brings its own 500, so the block holds 2,340 spare cells.

To use a spare, disconnect every input from its tie net (a tie cell serves up to eight inputs) and
connect the spare into the new logic. A spare flop needs a clock: leaf buffers already drive up to
eight sinks, so take the cluster's buffer as a new leaf where the nearest leaf is full. To keep the
design full scan, put the cluster's mux in front of the flop's data pin with ``scan_en`` on its select,
and splice it into a chain of the same clock.

An ECO on the frozen design leaves the frozen RTL and scripts as they are, so that make still rebuilds
the signed-off database. It is a script of its own on that database, with any RTL or test change as
a patch in ``eco/`` that make applies to a copy, and it has a sign-off configuration of its own with
the same locked limits, a ``[frozen]`` table and its own targets. Release 1.2 was the first such ECO,
described below. Its change is in the base RTL from Release 2.0 on, and its make rules and
configuration are gone from later commits, so you rebuild it from its own commit, 0abe937.

The sign-off compares an ECO's result with its start through the ``[frozen]`` table (see ``signoff
help logic`` and ``signoff help settings``). Its ``start`` names the database, DEF or netlist that
the ECO began from, for this block a copy of the signed-off ``build/mimetite/final.def`` that a
rebuild does not overwrite. Its ``keep`` lists what must not change. For a metal-only ECO that is
``base_layers`` (the same cells in the same places, fill included), ``pins``, ``pin_order`` and
``outline``, and for a functional one at least the pins, their order and the outline. Its ``layers``
lists the layers whose wires may change, and ``except`` the instances that may differ, with a
reason. The check reports the cells added, removed, resized and moved, and the nets rerouted. The
configurations of the two levels freeze nothing, and the check is not applicable there.


Release 1.2
===========

Release 1.2 hands off the partition of Release 1.1 unchanged and the top patched by the clip flag
ECO (specification, section Release 1.2: clip flags). At its commit, ``make handoff-eco`` writes the
same views as ``make handoff`` into ``build/handoff_mimetite_clip_flag/``, from the patched top's
database and its sign-off run. The top's pins, abstract and outline are those of Release 1.1, and its
timing views change only in their figures. Register ``shift[p]`` gains bit 2, the port's clip flag
(interface, section Registers).

The patch used 40 of the top's 340 spares (run K1), so 300 are left at the top and 500 in each
placement of the partition:

.. list-table::
   :header-rows: 1

   * - Region
     - Used
     - Left
   * - strip east of the SRAM column
     - 34 (4 flops, 3 muxes, 20 gates, 2 inverters, 5 buffers)
     - 96
   * - horizontal channel beside the hub
     - 4 muxes
     - 86
   * - ring head and tail
     - 2 (a gate and an inverter)
     - 38
   * - output and reference registers
     - none
     - 80

The four flags are plain flops on no scan chain, so the scan chains and their patterns are those
of Release 1.1, and a scan test leaves the flags and their logic untested. Release 2.0 has the flags
in its base RTL as ordinary registers on the top's ``clk`` chains, uses no spare cell for them, and
so changes the chains' contents and patterns.


Release 1.3
===========

Release 1.3 is the tape-out database of Release 1.2. The netlist, cells, wires and vias of both
levels are those of Release 1.2, and the final DEFs are unchanged. Both GDS files now carry fill on
Activ, GatPoly and Metal1 to TopMetal1, and the top's also on TopMetal2 (specification, section Fill).
Fill changes the masks of every layer it touches, Activ and GatPoly included, so Release 1.3 is a
full-mask release of the same design, not a metal-only one. At its commit, 059bcb9, ``make
handoff-eco`` writes the filled GDS of both levels into ``build/handoff_mimetite_clip_flag/``. The
LEF, Liberty, netlist, SPEF and SDC views are those of Release 1.2. From Release 2.0 on, ``make
handoff`` hands off the top's own filled GDS into ``build/handoff/``.

The block's fill is final. Keep your fill out of its outline (section What the views leave out).
The block's density per layer, over its whole outline with the partitions' fill, is given below so
that you can work out the chip's global density (run M10, ``make fill-density`` on the patched top).

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
     - Total
     - Kit's global limits
   * - Activ
     - 29.98%
     - 6.32%
     - 36.30%
     - 35% to 55%
   * - GatPoly
     - 17.23%
     - 0.08%
     - 17.31%
     - at least 15%
   * - Metal1
     - 25.86%
     - 20.00%
     - 45.86%
     - 35% to 60%
   * - Metal2
     - 12.32%
     - 29.92%
     - 42.25%
     - 35% to 60%
   * - Metal3
     - 14.76%
     - 29.88%
     - 44.64%
     - 35% to 60%
   * - Metal4
     - 13.59%
     - 35.41%
     - 48.99%
     - 35% to 60%
   * - Metal5
     - 17.93%
     - 37.49%
     - 55.42%
     - 35% to 60%
   * - TopMetal1
     - 17.13%
     - 26.00%
     - 43.13%
     - 25% to 70%
   * - TopMetal2
     - 31.51%
     - 20.12%
     - 51.63%
     - 25% to 70%

The release sign-off of the patched top ran the kit's density rules on this GDS, the 800 um windows
included, and every rule passed.

Later ECOs
----------

A later metal-only ECO works on the final database, as the clip flag ECO did, since the fill is in
the GDS alone and the router does not see it. After the ECO's routing, ``make fill-LEVEL`` draws the
level's fill again from the changed database and GDS: the old fill is dropped with the old GDS, and
the new fill keeps its distances from every new or moved wire, so the fill around the spare cells
that the change uses is removed and restored in one step. The fill grid starts at the outline's
corner, so the fill changes only around the changed wires. Activ and GatPoly fill depend only on the
cells' outlines, which a metal-only ECO keeps, so those masks stay as they are.

Fill and timing
---------------

The SPEF and timing views have no fill. ``make fill-parasitics`` bounds its effect: each level's
fill is added to a copy of the database as a grounded net and extracted, and the same paths are
timed with and without it (run M10). Floating fill adds less than this bound.

.. list-table::
   :header-rows: 1

   * - Level, mode and corner
     - Setup without / with fill (ns)
     - Hold without / with fill (ns)
   * - ``amp_model``, ``func``, slow
     - +0.285 / +0.181
     - +0.424 / +0.425
   * - ``amp_model``, ``func``, fast
     - +2.989 / +2.936
     - +0.115 / +0.143
   * - ``amp_model``, ``shift``, slow
     - +1.854 / +1.633
     - +0.425 / +0.425
   * - top, ``func``, slow
     - +0.942 / +0.667
     - +0.297 / +0.346
   * - top, ``func``, fast
     - +2.573 / +2.561
     - +0.068 / +0.111
   * - top, ``shift``, slow
     - +0.913 / +0.688
     - +0.297 / +0.346
   * - flat, both levels, slow setup and fast hold
     - +0.285 / +0.180
     - +0.068 / +0.110

The fill adds 9.6% to the partition's wire capacitance and 15.0% to the top's at the slow corner. It
delays the clocks at the slow corner by about 50 ps inside the partition, 28 ps at the partitions'
``clk`` pins, 67 ps at their ``ring_clk`` pins and 126 ps at the top's registers. Hold improves
falls nowhere, and all 40 port budget rows of flat timing stay met with the fill. If you time the block
with its views, allow for this in the setup margin of paths through its ports.

Where the figures come from
===========================

.. list-table::
   :header-rows: 1

   * - Figures
     - Source
   * - outline, signal pins, supply straps
     - ``build/mimetite/final.def``, through ``flow/pin_table.py``
   * - strap width and spacing
     - ``flow/mimetite/pdn.tcl``
   * - feed points of the IR analysis
     - ``[power]`` sources in ``signoff/mimetite.toml``, written by ``flow/power_sources.py``
   * - power, IR drop, crossings, mean clock arrivals, clock and port skew, clock slew, setup slack
       of each level
     - ``build/signoff/mimetite/report.json`` and ``build/signoff/amp_model/report.json``: figures
       ``power_mw``, ``ir_drop_pct``, ``crossings``, ``clock_arrival_CLOCK_MODE_CORNER_ns``,
       ``clock_skew_ns``, ``clock_slew_ps``, ``setup_slack_ns``, and the items of the checks ``ir``,
       ``clocks`` and ``power``
   * - earliest and latest register of each clock and corner
     - the clock sink rows of ``build/signoff/mimetite/timing/func/CORNER/sta.tsv``
   * - port slacks
     - the worst of the slack rows whose start or end is a port of the group, in
       ``build/signoff/mimetite/timing/MODE/CORNER/sta.tsv`` (``setup.rpt`` and ``hold.rpt`` beside
       it hold only the worst paths of each group)
   * - flat hold
     - ``build/flat/func_fast/hold_end.txt``, written by ``make flat-timing``
   * - density per layer, fill's effect on timing
     - ``build/LEVEL/fill/density.txt`` (``make fill-density``), and
       ``build/fill_parasitics/LEVEL/comparison.txt`` and ``build/flat_fill/`` (``make fill-parasitics
       flat-timing-fill``)
   * - current density
     - ``make current-density-amp_model current-density-mimetite`` (``tests/check_current_density.py``)
   * - scan chains
     - ``build/mimetite/reports/ihp-sg13g2/mimetite/base/scan_chains.rpt`` and the partition's report
       beside it in ``build/amp_model``
   * - size, mutants, RTL check
     - ``report.json`` of both levels (``all_levels_cells``, the ``mutants`` and ``rtl`` checks)
   * - ``scan_en`` arrivals and slacks
     - ``build/handoff.work/scan_enable_slow.txt`` and ``scan_enable_fast.txt``, written by
       ``flow/scan_enable_arrival.tcl`` through ``make handoff``
