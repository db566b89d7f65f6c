==========================
Mimetite-IMD specification
==========================

Mimetite-IMD is the impairment engine of a satellite payload emulator for ground test. It takes twelve
uplink carriers, delays and fades each one, sums them three to a transponder port, and passes each of
the four ports through a memory-polynomial amplifier model (odd orders 1, 3 and 5). Each port fits its
own model coefficients by LMS against a captured reference amplifier response. The block is built in
IHP SG13G2 at 133 MHz as one top level with nine SRAMs and four placements of one hardened
amplifier-model partition.

What you see at the ports and registers, with the cycle rules, number formats and reset rules, is
given in the interface document.


Levels and clocks
=================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells, estimate
     - Own cells, first synthesis
     - SRAMs
   * - top
     - ``mimetite``
     - 1
     - 13,000
     - 17,459
     - 6 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (delay lines),
       3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (fading tables)
   * - partition
     - ``amp_model``
     - ``u_amp0`` to ``u_amp3`` (ports 0 to 3)
     - 18,000 each
     - 32,012 each
     - 1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (alignment delay line)

The first synthesis (run P1, at ``MEMORY_DEPTH`` 2) gave the partition 32,012 cells, of which 2,025
are registers, and 389,771 um2 of standard-cell area. The top, with the partitions as black boxes,
has 17,459 cells and 2,756 registers (275,075 um2). The design is therefore well off the plan. With
four placements it holds about 156,000 cells after placement, against the 85,000 that were planned.
The partition is 1.8 times its estimate, and most of the excess is the multiply-accumulate array,
about 20,000 cells for 18 real products (three for each complex coefficient). The array must form
all ``3 * MEMORY_DEPTH`` complex products of a slot in one cycle, so it cannot be made smaller
without changing the architecture. Nothing was padded or cut to meet the estimate, and the floorplan
below is derived from the synthesized sizes.

Both levels import the package ``mimetite_pkg``, which holds ``MEMORY_DEPTH`` (the number of taps of
the memory polynomial), the opcodes, the status codes and the widths. The partition is instantiated
with no parameter override, so one hardened master serves all four placements.

There are two clocks. ``clk`` is the sample clock at 7.518 ns (133.0 MHz), and ``ring_clk`` is the
configuration ring clock at 40 ns (25 MHz), asynchronous to ``clk``. In mode ``func`` both run at
those periods with ``scan_en`` and ``test_mode`` low. In mode ``shift`` both run at 40 ns with
``scan_en`` and ``test_mode`` high. Every clock has 0.23 ns of setup and 0.05 ns of hold
uncertainty. Timing must hold at the slow corner (1.08 V, 125 C), and hold also at the fast corner.

``rst_n`` resets the ``clk`` domain of both levels and ``ring_rst_n`` the ring domain. The top
connects both raw resets to the partition pins, and each level releases them through its own
two-stage synchronizers (``reset_synchronizer``), which ``test_mode`` bypasses.


Area by unit
============

The tables give the standard-cell area of every unit of both levels, each unit synthesized as its own
top (run A1, commit 679a106, on the RTL of Release 1.3). The SRAM macros are not counted. They take
49,489 um2 in the partition and 857,141 um2 at the top. Each unit is built with its level's libraries,
barred cells, technology LEF, register policy and clock: ``clk`` at 7.518 ns and ``ring_clk`` at 40 ns,
with 0.23 ns of setup uncertainty and 5% derates, as in the level's functional constraints. Nearly
every unit port is driven or taken by a register of the next unit, so each input of a unit alone
arrives 0.5 ns after its clock edge and each output is due 0.5 ns before the next one
(``constraints/units.sdc``). The level's own logic is synthesized with its units as black boxes, and
the level whole with its own constraints, as for layout. Registers are flip-flops. Multipliers are the
products of two non-constant operands that synthesis reports as built, with their operand widths after
it drops constant bits, and the counts agree with the RTL. You can rebuild the tables with ``make
area-units`` (``build/area/LEVEL.txt``).

.. list-table:: Partition ``amp_model``, run A1
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Area (um2)
     - Registers
     - Multipliers (operand widths)
     - Share
   * - ``amp_mac_array``
     - 1
     - 18,362
     - 195,931
     - 506
     - 18 (12 of 17 x 12, 6 of 16 x 13)
     - 51.2%
   * - ``amp_basis_generator``
     - 1
     - 3,383
     - 39,443
     - 166
     - 7 (2 of 14 x 12, 2 of 13 x 12, 2 of 12 x 12, 1 of 13 x 13)
     - 10.3%
   * - ``amp_lms_updater``
     - 1
     - 3,504
     - 38,756
     - 146
     - 4 (13 x 12)
     - 10.1%
   * - ``amp_tap_line``
     - 1
     - 1,080
     - 35,497
     - 650
     - none
     - 9.3%
   * - ``ring_node`` (with ``ring_request``, ``ring_bus_bridge`` and three ``synchronizer``)
     - 1
     - 975
     - 18,150
     - 241
     - none
     - 4.7%
   * - ``amp_reference_buffer``
     - 1
     - 836
     - 15,923
     - 197
     - none
     - 4.2%
   * - ``amp_drive_scaling``
     - 1
     - 1,517
     - 15,694
     - 26
     - 2 (16 x 12)
     - 4.1%
   * - ``amp_output_stage``, ``amp_alignment_line`` (with ``ram_1p_256x32``), ``amp_slot_scheduler``,
       ``amp_register_block``, ``amp_run_counter``, two ``reset_synchronizer``
     - 7
     - 601
     - 15,049
     - 237
     - none
     - 3.9%
   * - own logic of ``amp_model`` (tie cells)
     - 1
     - 5
     - 36
     - 0
     - none
     - 0.0%
   * - sum of the above
     -
     - 30,263
     - 374,480
     - 2,169
     - 31
     - 97.8%
   * - ``amp_model`` synthesized whole
     - 1
     - 31,310
     - 383,023
     - 2,169
     - 31
     - 100%
   * - of that, the registers
     -
     - 2,169
     - 106,400
     -
     -
     - 27.8%

.. list-table:: Top ``mimetite`` with the clip flags of Release 1.2, partitions as black boxes, run A1
   :header-rows: 1

   * - Unit
     - Instances
     - Cells, total (each)
     - Area (um2), total (each)
     - Registers, total (each)
     - Multipliers, total (each)
     - Share
   * - ``carrier_lane``
     - 6
     - 12,870 (2,145)
     - 170,574 (28,429)
     - 1,230 (205)
     - 24 (4 of 12 x 8)
     - 62.0%
   * - of that, ``fading_multiplier``
     - 12
     - 10,548 (879)
     - 123,848 (10,321)
     - 552 (46)
     - 24 (2 of 12 x 8)
     - 45.0%
   * - ``fading_table``
     - 3
     - 1,812 (604)
     - 35,031 (11,677)
     - 474 (158)
     - none
     - 12.7%
   * - ``ring_node``
     - 1
     - 975
     - 18,150
     - 241
     - none
     - 6.6%
   * - ``partition_hub``
     - 1
     - 330
     - 15,223
     - 300
     - none
     - 5.5%
   * - ``port_combiner``
     - 2
     - 886 (443)
     - 13,582 (6,791)
     - 120 (60)
     - none
     - 4.9%
   * - ``mimetite_registers``
     - 1
     - 556
     - 12,889
     - 186
     - none
     - 4.7%
   * - ``port_outputs``, ``reference_inputs``, ``carrier_ingest``, ``ring_tail``, two
       ``reset_synchronizer``, 20 ``scan_lockup``
     - 26
     - 298
     - 12,124
     - 225
     - none
     - 4.4%
   * - own logic of ``mimetite`` (tie cells)
     - 1
     - 5
     - 36
     - 0
     - none
     - 0.0%
   * - sum of the above
     -
     - 17,732
     - 277,608
     - 2,776
     - 24
     - 100.9%
   * - ``mimetite`` synthesized whole
     - 1
     - 17,449
     - 275,047
     - 2,760
     - 24
     - 100%
   * - of that, the registers
     -
     - 2,760
     - 135,256
     -
     -
     - 49.2%
   * - ``amp_model`` synthesized whole
     - 4
     - 125,240 (31,310)
     - 1,532,092 (383,023)
     - 8,676 (2,169)
     - 124 (31)
     - 557.0%
   * - block, top and four partitions
     -
     - 142,689
     - 1,807,139
     - 11,436
     - 148
     -

The four partitions hold 85% of the block's standard-cell area, and their multiply-accumulate arrays
alone 43%. Of the array's 195,931 um2, only 24,788 um2 are registers, and synthesis plans 134,587 um2
for its four sums of products. The tap line is the opposite case: 90% of its area is its 650 registers.
The basis generator and the LMS updater take a tenth of the partition each, mostly in their 11
products. Registers take 28% of the partition, 49% of the top and 31% of the block. At the top the
twelve fading multipliers, each with two products of 12 by 8 bits, hold 45% of the level.

Every unit meets its clock alone by the synthesis estimate, the array with 0.130 ns to spare, and so
does the partition whole (+0.078 ns). The top whole misses it by 0.133 ns by the same estimate, which
layout has closed in every release. The sum of the units differs from the level synthesized whole by
port buffers, by the logic that the level leaves unread and by the timing of paths that cross a unit
boundary, which a unit alone sees only through its port delays. The partition whole is 8,543 um2 (2.3%)
larger than the sum, with the same 2,169 registers. How that difference splits among the units is not
known, because the flat netlist names no unit on its gates. The top whole is 2,561 um2 (0.9%) smaller
than the sum. It drops 16 registers, the upper half of the ring head's ``bus_write_data``, which no
register of the top reads.

Without the clip flags (Release 1.1's top) ``mimetite`` synthesizes whole to 17,408 cells, 274,354 um2
and 2,756 registers. The flags add 41 cells and 693 um2, in ``mimetite_registers`` (537 cells, 12,538
um2 without them) and ``port_combiner`` (440 cells, 6,789 um2 each without them).

Data flow
=========

A sample is complex, 12-bit I and 12-bit Q. One sample period is two ``clk`` cycles, so each
carrier and each port moves one sample every two cycles (66.5 MS/s).

Carrier ingest
--------------

``car_data`` carries six lanes of 24 bits. Beats come in pairs. In phase 0 lane ``l`` holds carrier
``l``, and in phase 1 it holds carrier ``l+6``. The first beat after an idle cycle or after reset is
phase 0, so one idle cycle re-aligns the pairs. The pins of each lane enter level with that lane's
channel in the west SRAM column, so its pin registers sit at the channel's mouth.

Delay lines
-----------

Lane ``l`` has one two-port 256x32 SRAM. Words 0 to 127 hold carrier ``l`` and words 128 to 255
carrier ``l+6``, so port A writes one half while port B reads the other. Each carrier has a 7-bit
delay, a write pointer and a fill count. A word that has not been written since ``rst_n`` reads as
zero, so no beat carries stale data or unknown values to the combiners. The read data is captured by a
register placed at the SRAM pins, because the SRAM's clock-to-output of 5.0 to 5.6 ns at the slow
corner (kit Liberty) leaves only about 1.4 ns of the period after derates and uncertainty. That
register loads at every edge, beats or not, so before a lane's first read the combiners' registers
can hold an unknown value with its valid low (run X1).

Fading
------

Fading table ``t`` is one single-port 256x64 SRAM that serves lanes ``2t`` and ``2t+1``, so four
carriers. A word is one step and holds four 16-bit gains. A step counter advances every
``step_length`` pairs and wraps at 256. The table is read once per step into a gain register, and
ring writes use the SRAM's bit mask to change one gain. Each delayed component is then multiplied by
its gain in a two-stage multiplier. While fading is disabled the gains are unity and the tables are
not read.

Combiners
---------

Port ``p`` sums carriers ``3p`` to ``3p+2``. The north combiner (lanes 0 to 2) serves port 0 on
phase 0 and port 2 on phase 1, and the south combiner (lanes 3 to 5) serves ports 1 and 3 in the
same way. The sum is shifted by a programmable amount, rounded and saturated to 12 bits, and two
register stages carry it along the horizontal channel to the hub, where the last one drives the
partition's ``in_data`` and ``in_valid``.

Amplifier model
---------------

Each partition receives at most one sample every two cycles and uses the two cycles as two slots on
one shared pipeline. In slot A the forward sample passes through drive scaling, the basis generator
(``x``, ``x|x|^2``, ``x|x|^4``), the forward tap line and the multiply-accumulate array, and the
result leaves on ``out_data``. In slot B the same pipeline processes the aligned sample, read from
the alignment SRAM ``align_delay`` samples after it was written, and the result is the estimate
``y_hat`` that the LMS updater compares with the reference. The alignment SRAM is written in slot A
and read in slot B, so its single port is never asked twice in one cycle. The forward and aligned
taps are kept in separate tap lines. The tap line loads the array's operands from the line of the
coming slot one cycle ahead, so that the multipliers start from registers and no select fans out to
the 144 operand bits. The coefficient registers sit inside the array.

LMS updater
-----------

When a reference sample arrives, the partition stores it together with the estimate and the aligned
basis taps that belong to it, and marks the set trainable only if all taps come from the current
run of samples. A sweep visits one coefficient each cycle without pause, so each coefficient is
refreshed once every ``3 * MEMORY_DEPTH`` cycles. A sweep takes the reference of its first cycle or
the cycle before, and older references are discarded. The updater reads, adds and writes a
coefficient in the same cycle through a ``3 * MEMORY_DEPTH``-way multiplexer and a narrow write bus.
A ring access to a coefficient shares that port. The register block holds it until the updater's
write cycle for that coefficient, so a ring write replaces that sweep's update.

Configuration ring
------------------

The ring is an 8-bit path with valid on ``ring_clk``, one register stage per node, through the top
head node, ``u_amp0`` to ``u_amp3`` and the top tail register. A node executes a packet whose hop
count is zero and decrements the count of any other packet, so the four partition copies need no
strap pins. A command cannot be answered in its own packet, because its crossing into the ``clk``
domain takes longer than the packet takes to pass, so a write or read leaves with the status pending
and a later fetch returns its result. Each node crosses into its level's ``clk`` domain with a
four-phase request and acknowledge whose address and data are held stable in registers, and talks to
that level's register block over a simple bus (``bus_valid`` held until a one-cycle ``bus_done``,
with ``bus_ok`` and ``bus_read_data``).


Latency
=======

Carrier latency counts ``clk`` cycles from the cycle in which a beat is on ``car_data`` to the cycle
in which its result is on ``out_data``, less twice the programmed delay. The requirement is at most
26 cycles. The design takes 25, one per register stage, which leaves one cycle of reserve for the
layout. The edge of each stage is given in the interface document, section Carrier pipeline.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
   * - carrier pin register
     - 1
   * - delay-line write
     - 1
   * - delay-line read and capture at the SRAM pins
     - 2
   * - fading multiply
     - 2
   * - combiner (sum, shift, round, saturate)
     - 1
   * - transport along the horizontal channel to the hub
     - 2
   * - partition, ``in_data`` boundary register to ``out_data`` boundary register
     - 14
   * - hub register and ``out_data`` port register
     - 2
   * - total
     - 25
   * - requirement
     - 26
   * - reserve
     - 1

The LMS latency counts from the edge at which a partition samples a reference to the edge at which
the last coefficient of its sweep is written. A sweep starting at edge ``T`` takes the reference
sampled at ``T`` or ``T - 1`` and writes coefficient ``k`` at ``T + 5 + k``, so the worst case is a
reference sampled at ``T - 1`` and the last coefficient ``k = 3 * MEMORY_DEPTH - 1``. That gives
``3 * MEMORY_DEPTH + 5`` edges, 11 at depth 2 and 14 at depth 3, which meets the requirement of 11
cycles at depth 2 plus one for each added coefficient.

The sustained workload of the top testbench measures the carrier latency and the port throughput
at the pins, and the LMS latency test of the project measures the LMS latency at the coefficient
registers, at depth 2 and at depth 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Measured
     - Measured by
   * - carrier latency (``carrier_latency_cycles``)
     - 26 cycles
     - 25 cycles
     - ``mimetite_tb +test=workload``
   * - port throughput (``port_cycles_per_sample``)
     - 2 cycles per sample (66.5 MS/s)
     - 2 cycles per sample (66.5 MS/s)
     - ``mimetite_tb +test=workload``
   * - LMS latency at depth 2 (``lms_latency_cycles``)
     - 11 cycles
     - 11 edges
     - ``tests/lms_latency``
   * - LMS latency at depth 3
     - 14 cycles
     - 14 edges
     - ``tests/lms_latency``


Floorplan
=========

The floorplan follows the data flow from west to east. The carrier bus enters on the west edge into a
column of the nine top SRAMs, the combiners sit east of the column, and the port sums run east along
a horizontal channel to a hub in the middle of a 2 by 2 block of partitions. The outputs leave east,
the reference streams come north from the south edge, and the clocks and the ring come south from the
north edge. The pin edges and external delays of the top are listed in the interface document,
section Ports.

Partition
---------

The partition core was sized from the first synthesis for 56% utilization, where utilization counts
the standard cells and the SRAM against the core area. The SRAM size comes from the kit's LEF, and
each register becomes a scan flop of 14.5 um2 more. The plan's estimate is given beside the
synthesized figures for comparison.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis (run P1)
   * - standard cells
     - 18,000
     - 32,012, of which 2,025 registers
   * - standard-cell area
     - 324,000 um2 (18 um2 a cell, after scan, tree and repair)
     - 389,771 um2 synthesized
   * - scan flops in place of the registers
     - included above
     - 29,363 um2 (2,025 x 14.5 um2)
   * - SRAM ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um
     - 49,488.5 um2
     - 49,488.5 um2
   * - cells and SRAM
     - 373,489 um2
     - 468,622 um2 after the scan swap, 486,637 um2 placed
   * - core outline
     - 820 x 815 um (668,300 um2)
     - 961.44 x 903.42 um (868,584 um2)
   * - utilization
     - 55.9%
     - 54.0% after the scan swap, 56.0% placed

The die is 981.6 by 926.1 um, with the core 10.08 um inside its east and west edges and 11.34 um
inside its north and south edges. Placement adds port, tie and repair buffers (about 18,000 um2 in
run P1), which bring the placed design to the 56% target. The clock tree and routing repair add
more, so the floorplan check allows the placed utilization to lie up to 2 points under or 5 points
over 56%. Beyond that the outline must be derived again.

By Release 1.3 the placed cells had grown to 57.4% of that core, inside the check's tolerance.
Release 2.0 keeps this outline and core. Run V1 moved the core out to one row and six sites inside
the outline (975.84 by 918.54 um), which put the placed cells at 56.4%, and needed one site of
padding in global placement to clear the array's global route. That core took the margin where the
fill brings the partition's Activ, Metal2 and Metal3 to their global minimum of 35%, and the density
rules AFil.g, M2.j and M3.j then failed, so the change was taken back (``runs/layout-1.rst``). A core
that holds the placed cells at 56% with the margin kept needs an outline about 3% larger.

The SRAM lies flush with the north and west core edges of the master (the outer corner) in R0, so
that its pins, which are all on its lower edge on Metal2, face south into the logic. It blocks
Metal1 to Metal4. The rows are cut under the SRAM, under a 20 um halo on its east side and under a
40 um keep-out on its pin side, to let its 186 signal pins escape. The cut takes 436.64 by 158.78 um
(69,330 um2), and the placed cells fill 54.7% of the core area that is left.

All 109 pins sit within 95 um of the south-east corner, starting 20.16 um from it, at a pitch of three
routing tracks. The 50 pins of ``out_*`` and ``in_*`` are on the south edge (Metal2, 1.44 um pitch,
outputs nearest the corner). The 59 pins of both clocks, ``ref_*``, the resets, ``test_mode``,
``scan_en``, scan and the ring are on the east edge (Metal3, 1.26 um pitch, clocks nearest the
corner). The placer has no region constraints, and the pins draw the boundary registers to the
south-east (inner) corner.

Die
---

The four partitions form a 2 by 2 block, mirrored about a central cross of two channels:
``u_amp0`` north-west in R0, ``u_amp2`` north-east in MY, ``u_amp1`` south-west in MX and ``u_amp3``
south-east in R180. Each orientation turns the master's south-east corner toward the hub, so all
partition pins face a channel and the routes from the hub have the same length and the same register
stages. North partitions serve the north combiner's ports (0 and 2). The partitions' lower-left
corners lie at x 945.12 and 2,006.4 um and at y 49.98 and 1,055.88 um. These are on the 0.48 by
0.42 um routing grid, so that every partition pin lands on a track of the top. The channels
therefore come out at 79.68 um (vertical) and 79.8 um (horizontal), just under the 80 um limit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition block width
     - 2 x 981.6 + 79.68
     - 2,042.88 um
   * - partition block height
     - 2 x 926.1 + 79.8
     - 1,932.0 um
   * - die height
     - south strip 49.98 + block height + north strip 50.4
     - 2,032.38 um
   * - die width
     - west region 945.12 + block width + east strip 50.4
     - 3,038.4 um
   * - aspect ratio
     - 3,038.4 / 2,032.38
     - 1.495 (3:2)
   * - die area
     - 3,038.4 x 2,032.38
     - 6.18 mm2

The west region keeps the 945 um width of the plan, which holds the 784.48 um fading tables and the
logic east of them, and the die height follows from the partitions. The strips, about 50 um wide on
the north, south and east edges, hold the ring head and tail, the reference pin registers and the
output port registers.

The core less the partitions and the SRAMs leaves 1.56 mm2 for the top's own logic. That logic is
275,075 um2 synthesized and 351,000 um2 after the scan swap and placement, so it fills 22% of that
area. The die size is set by the partitions and not by the top. Placement reports the top at 80%,
because it counts the partitions and SRAMs as macros (4,844,617 um2 of the core).

West SRAM column
----------------

The nine top SRAMs stand in one column in lane order, from the north core edge down, with their west
edges at x 49.92 um (about 40 um inside the core). Each SRAM has its pins on its lower edge, so R0 puts
them south and MX puts them north. The macros form facing pairs, the upper one in R0 and the lower
one in MX, across a lane channel, and the delay line of lane 5 faces the last channel alone. The
backs of neighbouring pairs are 20 um apart. Each fading table is paired with the delay line of one
of its two lanes, and lanes 1 and 2 share a channel.

.. list-table::
   :header-rows: 1

   * - From north
     - Macro
     - Orientation
     - Height (um)
     - Pins face
   * - 1
     - delay line, lane 0
     - R0
     - 136.97
     - channel 0
   * - 2
     - fading table 0
     - MX
     - 118.78
     - channel 0
   * - 3
     - delay line, lane 1
     - R0
     - 136.97
     - channel 1
   * - 4
     - delay line, lane 2
     - MX
     - 136.97
     - channel 1
   * - 5
     - fading table 1
     - R0
     - 118.78
     - channel 2
   * - 6
     - delay line, lane 3
     - MX
     - 136.97
     - channel 2
   * - 7
     - delay line, lane 4
     - R0
     - 136.97
     - channel 3
   * - 8
     - fading table 2
     - MX
     - 118.78
     - channel 3
   * - 9
     - delay line, lane 5
     - R0
     - 136.97
     - channel 4

The top's core is 2,007.18 um high. The macros take 1,178.16 um and the four back-to-back gaps
80 um, so each of the five lane channels is 149.8 um high, channel 4 running along the south core
edge. Every SRAM keeps cells out of a 20 um halo on all sides, its pin side included, because two
facing macros share the logic of one channel. The ``car_data`` pins of each lane are placed on the
west edge level with its channel (lane 1 above lane 2 in channel 1), and ``car_valid`` enters with
lane 3. The delay lines are 702.83 um wide and the tables 784.48 um, which leaves 192.4 um of the
west region east of the delay lines and 110.7 um east of the tables, less the halo, for the fading
multipliers and the combiners. The horizontal channel opens into the west region beside channel 2.

Channels and hub
----------------

Top signals stay in the channels and the top's own area and never cross a partition, which routing
blockages over the partitions enforce. The blockages stop 2 um inside each partition edge, where the
top reaches the pins. The top routes on Metal2 to TopMetal1. The horizontal channel holds 190 tracks
on each horizontal layer (Metal3 and Metal5 at 0.42 um pitch) and the vertical channel 166 on each of
Metal2 and Metal4 (0.48 um) and 35 on TopMetal1 (2.28 um), less the supply straps. The busiest arm
carries 100 signals, under a third of the tracks, but next to the hub the vertical channel also holds
the pins on the facing edges of all four partitions, about 50 on each edge within 93 um of the
crossing, and the routes that pass them. The south arm, where the reference streams pass the pin
fields of both lower partitions, is the fullest: there the vertical tracks of Metal2 and Metal4 are in
use nearly to the last. Detailed routing starts only from a global route without overflow: the
detailed route stage maps the global route's congestion and stops on any overflow
(``flow/congestion_map.tcl``). The global route ends with none at both levels since run O2, after the
supply via stacks were narrowed (section Power grid) and the antenna diodes left off the pin buffer
stubs (section Cells at the boundaries); the layout of run N4 overflowed by 167 tracks, in the south
arm and at the channel's west mouth beside the SRAM column (``runs/closure-2.rst``,
``runs/closure-3.rst``).

.. list-table::
   :header-rows: 1

   * - Arm
     - Signals
     - Count
     - Tracks on two layers
   * - horizontal channel, west
     - ``in_data``, ``in_valid`` of four partitions
     - 100
     - 380
   * - horizontal channel, east
     - ``out_data``, ``out_valid`` of four partitions
     - 100
     - 380
   * - vertical channel, south
     - ``ref_data``, ``ref_valid`` of four partitions
     - 100
     - 332
   * - vertical channel, north
     - clocks, resets, ``scan_en``, ``test_mode``, ring to ``u_amp0`` and from ``u_amp3``, up to 40
       scan connections
     - about 65
     - 332

The hub registers (``in_*`` drivers, ``ref_*`` drivers and ``out_*`` capture) are 300 scan flops of
63.5 um2 (``sg13g2_sdfrbpq_1``), 19,050 um2 in all. At 60% density they need 31,750 um2, so they fill
the crossing of the channels and about 80 um of each arm next to it.

Cells at the boundaries
-----------------------

The floorplan places some cells beside the pins that they serve and holds them there through global
placement, which then places their logic around them (``flow/mimetite/boundary_registers.tcl``).
The global placement hook releases them for legalization.

.. list-table::
   :header-rows: 1

   * - Cells
     - Placed
     - Reason
   * - an ``sg13g2_buf_4`` on every partition output (156 in all)
     - 14 um off the partition pin, dont_touch
     - each partition output drives a stub of about 10 fF, and the buffer drives the wire across the
       channel to the hub register, lockup latch or next partition
   * - an ``sg13g2_buf_4`` on every partition data, ring, reset and ``test_mode`` input (248 in all)
     - 14 um off the partition pin, dont_touch
     - the pin sees one short stub from one buffer in every build of the top, so the load and
       transition that the partition is laid out with (section Partition port budgets) hold; driven
       straight from hub registers or high-fanout nets, they moved with each placement of the top.
       The clock pins have the trunk, the scan inputs stay on the chains that the scan stitch follows
       through the partitions, and ``scan_en`` on the tree that the stitch builds
   * - registers that drive an output port
     - 16 um inside the die edge, beside the pin
     - the port's output delay is spent on a short wire
   * - the registers of each lane's fading multipliers
     - in a grid of eight columns 40 um apart in the east half of the lane channel that the lane's
       SRAM faces (``flow/mimetite/lane_multipliers.tcl``)
     - left to the placer, the multipliers of lanes 0, 1, 3 and 5 went to the strip east of the SRAM
       column, which carries every vertical route between the lane channels

The top's antenna diodes serve the partition nets that are long: the clock and scan inputs
(32 diodes, ``flow/mimetite/antenna_cells.tcl``). A net between a partition pin and its buffer is a
stub of about 14 um joined at its lowest metal to its driver's output, whose diffusion drains it, and
gets none. Until run O2 each of those 404 stubs had a diode too, and they filled the rows of the pin
fields in the vertical channel (``runs/closure-3.rst``).

The hub registers that drive the partition inputs are left to the placer, with the input buffer
between them and the pin. Held at the pins, those of
the vertical channel filled it next to the crossing, where the reference streams pass the pins of both
partitions, and its global route overflowed by about 500 tracks more. Those of the horizontal channel
sat so close to their clock gates that their clock arrived early, and ``in_data`` reached the
partitions up to 0.067 ns before the partitions' mean clock arrival at the fast corner, where the
port budgets allow no less than zero.


Partition port budgets
======================

Every partition data port is registered at both ends, once at the hub in the top and once at the
partition boundary. Each budget therefore splits one register-to-register path between the top's
wire (from the hub register to the pin, or from the pin to the hub register) and the partition's
wire (from the pin to its boundary register, or back). The budgets count from the mean clock
arrival at the partition's registers, so the partition's insertion delay belongs to neither share,
and the top balances its hub registers to that mean.

For ``clk`` ports the split is even. Both ends are one register next to the pin, with no logic
between, and both wires are short because the pins face the hub in all placements. A register and
a 150 um wire need about 1 ns at the slow corner, so an even split leaves each side about 2.6 ns for
derates, skew and repeaters, and neither side's layout can take the other's margin. Of the 7.518 ns
period, 0.23 ns is setup uncertainty, which leaves 7.288 ns. The top gets 3.6 ns and the partition
the remaining 3.688 ns.

The ring ports split one hop. A hop runs from one node's register to the next node's register, and
between two partitions it crosses the first partition's output share, the top's channel wire and the
second partition's input share. Each partition keeps 10 ns of the 40 ns ring cycle on each side
(an external budget of 30 ns), and the top's wire gets the remaining 20 ns, as at the top's own ring
pins. The ring node's output is a register next to the pin and its input reaches a register through
a few gates, so each partition share is a few ns in practice.

Scan ports carry nothing in mode ``func`` and keep the budget of the other ports on their clock. In
mode ``shift``, where both clocks run at 40 ns, every data, ring and scan output port has 20 ns
outside the partition. A scan input has 30 ns, because the top drives it either from a lockup latch,
which opens at the falling edge, 20 ns into the cycle, or from its own ``scan_in`` pin, whose tester
budget is 20 ns (section Scan). A chain's first flop sits near the pin, so 9.77 ns inside is ample.
A scan output is captured by a lockup latch, which may borrow up to the rising edge that closes it,
so the top's share runs to that edge, as it does to a flop's. The raw resets are bounded to one
``clk`` period from the pin to the synchronizers, with no hold check, and that bound does not keep
the releases of the levels in one cycle (see the interface document, section First active edge).

Minimum delays are zero, so each side fixes its own hold margin.

The partition is laid out and signed off with the loads and drivers that the routed top gives its
ports. ``make partition-context`` reads the top's netlist and sign-off's slow-corner parasitics, and
writes ``constraints/amp_model/context.sdc``, which both modes' constraints source, and the matching
sign-off entries in ``signoff/amp_model.context.toml``.

* An output's load is the capacitance outside the partition on its net, the worst of the four
  placements, with 10% added and rounded up to 5 fF, and never below the specification's 20 fF.
  Since every output drives a buffer beside its pin, every measured load is under 20 fF.
* An input is driven by the top's own cell of the placement with the slowest edge at the pin, with
  the capacitance outside the partition as its load (same margin). Cells stronger than drive 8,
  such as the clock hub's ``sg13g2_inv_16``, are named at drive 8, which sign-off takes at most. Every
  bit of a bus takes the entry of its slowest bit, since hold repair at the top moves its delay cells
  from one bit to another between builds.
* Each new measurement keeps the previous entry of a port where that was worse, so that the context
  covers every top that it was measured on. ``make partition-context-check`` measures the routed top
  again and fails if any entry would get worse. Release sign-off runs it on the release layout.
* Since run N4 every data, ring, reset and ``test_mode`` input is driven by a buffer beside its pin
  (section Cells at the boundaries). The entries of the earlier tops, which drove ``in_data`` and
  ``ref_data`` straight from the hub registers with edges of up to 1.06 ns at the pin, are kept, so
  the partition is laid out against the slower of the two.

A driving cell's own delay counts after the input delay, so the partition is also charged the delay of
the top's driver, which flat timing counts in the top's share. Timing views are written without the
driving cells, since the top times its own drivers.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Clock and mode
     - Partition share
     - Top share
     - Partition constraint
   * - ``in_data``, ``in_valid``
     - ``clk``, func
     - pin to boundary register, 3.688 ns
     - hub register to pin, 3.6 ns
     - input delay 3.6 ns (min 0)
   * - ``ref_data``, ``ref_valid``
     - ``clk``, func
     - pin to boundary register, 3.688 ns
     - hub register to pin, 3.6 ns
     - input delay 3.6 ns (min 0)
   * - ``out_data``, ``out_valid``
     - ``clk``, func
     - boundary register to pin, 3.688 ns
     - pin to hub register, 3.6 ns
     - output delay 3.6 ns (min 0)
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``, func
     - pin to ring node, 9.77 ns
     - previous node and the wire, 30 ns
     - input delay 30 ns (min 0)
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``, func
     - ring node to pin, 9.77 ns
     - wire and the next node, 30 ns
     - output delay 30 ns (min 0)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``, func
     - 3.688 ns
     - 3.6 ns
     - input or output delay 3.6 ns (min 0)
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``, func
     - 19.77 ns
     - 20 ns
     - input or output delay 20 ns (min 0)
   * - every data and ring port, ``scan_out[4:0]``
     - shift, both clocks at 40 ns
     - 19.77 ns
     - 20 ns
     - input or output delay 20 ns (min 0)
   * - ``scan_in[4:0]``
     - shift, both clocks at 40 ns
     - pin to the chain's first flop, 9.77 ns
     - lockup latch or the top's ``scan_in`` pin to the partition's pin, 30 ns
     - input delay 30 ns (min 0)
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - pin to synchronizers, 7.518 ns
     - top pin to partition pin, 7.518 ns
     - maximum delay 7.518 ns, no hold check
   * - ``scan_en``, ``test_mode``
     - constant in each mode
     - none
     - none
     - case analysis (0 in func, 1 in shift)
   * - ``clk``, ``ring_clk``
     - clocks
     - own tree
     - hub tree, balanced
     - clock definitions

Flat timing across both levels with extracted parasitics must show each budget in all four placed
contexts, in both modes. ``make flat-timing`` times the top with the partition's netlist in each
placement and sign-off's parasitics of both levels, each mode at the slow, typical and fast corners
in a session of its own. It reconciles the budgets of each mode from the setup paths at the slow
corner and the earliest arrivals at the fast corner: 40 rows in mode ``func``, where the scan ports
carry nothing, and 48 in mode ``shift``. It fails on a budget that is missed, a port bit without a
timed path or an earliest arrival before the mean clock, and in any session on a negative worst
setup or hold slack, a session with no timed path, or any slew, capacitance or fanout violator of the
flat design. No exception is taken. The figures of each run are in its record.


Power grid
==========

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The
partition may drop 2.0% (24 mV of 1.2 V) and the top grid 1.0% (12 mV).

The partition has Metal1 rails along its rows, horizontal Metal5 straps, which also cross its SRAM's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 straps, which are its
supply pins. The top runs horizontal TopMetal2 straps over the whole die and joins them to the
partitions' TopMetal1 pins by vias alone. Outside the partitions it adds TopMetal1, Metal5 and Metal1
rails, and Metal5 straps over the top SRAMs cross their Metal4 supply pins. The top's TopMetal1
straps are 4 um wide, one pair every 50.4 um. Each strap takes a via stack down to every Metal1 rail
of its net, and the stacks close the Metal2 and Metal4 tracks beneath them. At the first pitch of
25.2 um they took about a third of the vertical tracks in the channels and in the strip east of the
SRAMs, where global routing overflowed. At both levels the stacks are two cuts wide (0.7 um) rather
than ten across the strap's 4 um, which gave each stack's Metal2 to Metal4 pads the strap's width and
closed about nine tracks of Metal2 and nine of Metal4 at each of them; two cuts a level carry the
rails' current (tests/check_current_density.py). The top is fed at both
ends of each TopMetal2 strap, on the west and east edges, where the chip's supply ring joins it,
and the IR analysis uses those feed points alone. The current density of every strap, rail and via
is held to the technology LEF's DC limits by the project's own check (tests/check_current_density.py),
which reads the currents of the sign-off's IR analysis.


Clock trees
===========

``clk`` enters on the north edge above the vertical channel, runs down the channel to the hub, and
drives the four partition clock pins from there, so all partitions see the same top insertion delay.
The trunk is a chain of five ``sg13g2_inv_16`` about 250 um apart. At the hub one inverter drives
the four partition clock pins alone, on arms of equal length, and a second one drives the tap from
which the tree of the top's own registers is built. Clock gates are placed at the centre of their
registers, and the trees behind them are built before the tap's tree, which then balances them with
the other registers.

The top's registers that launch into or capture from the partitions (the boundary registers) must
arrive with the partitions' own registers, within the 0.05 ns of hold uncertainty, since each
partition's port budgets count from its own mean arrival and take a minimum delay of zero. The
partitions' tree adds about 1.57 ns behind their clock pin at the slow corner, and the top's tree
behind the tap about as much, but the two depend on every layout: fixed buffers at the hub, sized on
a layout of run L1, left the boundary registers 0.479 ns early on the layout of run M3.

The offset is therefore balanced in each build, after the top's tree is built and before its timing
repair (``flow/mimetite/clock_balance.tcl``). The step measures the mean arrival of the boundary
registers and that of the partitions' registers: the arrival at the partition clock pins plus the
partitions' own insertion at the transition there, which the partition's views give as a table
against that transition (``flow/clock_insertion.tcl``, written with each timing view). It then puts
buffers in front of the inverter that drives the partition clock pins or of the one that drives the
top's tap, and sizes those buffers and the two inverters, while that brings the offsets expected at
the slow and the fast corner closer to zero. The estimate there takes each corner's wire
capacitance as sign-off's extraction does (12% more at the slow corner, 12% less at the fast one).
The routed ``clk`` tree still reached the boundary registers 0.06 to 0.08 ns later at the slow
corner than that estimate, and 0.03 ns later at the fast one (runs N1 and N2,
``runs/clock-balance-1.rst``), so the step allows for that on ``clk`` (``CLOCK_BALANCE_ALLOWANCE`` in
the top's settings); ``ring_clk`` takes no allowance. The allowance is a figure of these layouts. The clock report measures the offset in flat timing and fails it beyond 0.05 ns. On
run N4 it was -0.006 ns (``clk``) and -0.028 ns (``ring_clk``) at the slow corner, and -0.038 and
-0.030 ns at the fast one; on the Release 1.1 layout (run M6) it is -0.007 and -0.010 ns at the slow
corner and +0.012 and +0.007 ns at the fast one.

The offset was balanced rather than stated as a clock latency in the partition's constraints,
because the partition is one design for four placements, its budgets split one register-to-register
path evenly and are one set of numbers for every corner, while the offset scales with the corner,
and because balancing costs a few buffers at the hub. The hold that balancing costs on paths from the
top into the partitions is repaired by the top's flow: on the layout of run N4 no partition input is
driven by a hold delay cell behind its pin buffer (against 28 of 280 inputs on a layout of run L1),
and the top's tree step inserted 518 hold buffers in all, against 567 on run M3.

SRAM clock pins may arrive up to 0.5 ns before their capture registers, which
gives the SRAM read paths that much more time. The cells' fanout limit of 8 binds the tree, so leaf
clusters hold at most 8 sinks. ``ring_clk`` follows the same route, with a trunk of ``sg13g2_inv_8`` and a small
separate tree for the ring nodes, the tail and the ring sides of the crossings.


Scan
====

Scan is full, with mux-D scan flops swapped in after the floorplan and stitched by location after a
first global placement. Clock gates (``sg13g2_slgcp_1``) take ``scan_en`` as their test enable, and
``test_mode`` selects the raw resets in place of the synchronized ones. Each chain stays on one clock.
Every chain ends on a flop with a reset, so that ``scan_out`` is known after reset, and never on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Route
     - Length (flops)
   * - partition
     - ``scan_in[c]`` to ``scan_out[c]``, ``c`` = 0 to 3
     - ``clk``
     - the partition's 2,012 ``clk`` flops, split by location into four equal chains
     - 503 each
   * - partition
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``ring_clk``
     - the partition's ring flops
     - 157
   * - top
     - ``scan_in[c]`` to ``scan_out[c]``, ``c`` = 0 to 7
     - ``clk``
     - chains ``2(c mod 2)`` and ``2(c mod 2)+1`` of the partition that serves port ``floor(c/2)``,
       then 324 or 325 top ``clk`` flops, the four clip flags among them
     - 1,330 or 1,331
   * - top
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``ring_clk``
     - the ring chains of ``u_amp0`` to ``u_amp3``, the 9 flops of the ring tail, then the ring
       head's 157 flops, which is the ring order starting at ``u_amp0``
     - 794

The top's RTL connects the partition chains. A lockup latch (``scan_lockup``, an
``sg13g2_dllrq_1``) follows every partition chain, and is open while the partition's clock is low,
so that skew between the levels' clocks cannot carry a bit through two flops at one edge. There are
20 latches, two in each ``clk`` chain and four in the ring chain. In the RTL the last latch of a
chain drives ``scan_out``, and the top's own flops are stitched in between that latch and the port
after placement. The partitions' scan pins are therefore the same in the synthesized and the final
netlist, and equivalence checking compares them.


Spare cells
===========

Both levels carry spare cells in their base layers, so that a later fix can be made in the metal
layers alone. ``flow/spare_cells.tcl`` places them in the global placement hook, right after the scan
chains are stitched, and detailed placement legalizes them with the other cells. Each level gets
spares for 1.5% of its placed cells, fill, taps and blocks aside, rounded up to whole clusters of ten.

Every cluster holds two flops (``sg13g2_dfrbp_1``), a mux (``sg13g2_mux2_2``), five gates
(``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``), an
inverter (``sg13g2_inv_4``) and a buffer (``sg13g2_buf_4``). Every input is tied low through
``sg13g2_tielo``, three tie cells to a cluster because the kit's fanout limit of 8 holds for tie cells
too, and every output is open. A spare flop therefore sits in reset with its clock and data low, and
the clock tree step leaves it out. The combinational spares are dont_touch, so that repair neither
sizes nor removes them. The flops are not, because the tree step stops at a dont_touch flop.

The spare flops are plain flops. A spare with a tied clock cannot shift, so it could not stand on a
chain, and a scan flop on no chain would break the chain count of the scan shift test. A fix that uses
a spare flop can put the cluster's mux in front of its data pin as its scan mux and splice it into a
chain of its clock. The ECO of Release 1.2 left its four flops off the chains instead, so that the
chains kept the lengths and contents of Release 1.1. The flags are now in the base RTL and on the
chains (see Release 1.2: clip flags).

The clusters are shared among regions that the script finds by query: in the partition the
multiply-accumulate array (``u_mac_array``, share 2), the LMS updater and the tap line (share 1 each);
at the top the strip east of the SRAM column (3), the horizontal channel within two channel widths of
the hub (2), and the output, reference and ring registers (1 each). Within a region the fullest bins
of its cells get the clusters. The script stops if a region is too small for its clusters or if fewer
spares than the target stand placed, and writes each cluster's site to ``spare_cells.rpt``. The
hand-off notes list the counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Treatment of the spares
   * - scan shift simulation
     - The spares are on no chain, and the test counts scan flops only.
   * - floorplan and scan check
     - Flops named ``spare_*`` are counted apart, and every other flop must be a scan flop.
   * - four-state reset simulation
     - It runs on the RTL, which has no spares. On the netlists (``make four-state-netlist``) the spare
       flops sit in reset and drive nothing.
   * - equivalence of the placed netlists
     - The spares feed no register and no port, so the comparison leaves them out.
   * - sign-off ``equiv``, ``rtl``, ``structure``, ``crossings``, ``clocks``
     - Registers that feed nothing are not compared, open outputs and tied inputs are not unread or
       undriven nets, and a flop whose clock cannot switch is no register of any clock domain. No
       sign-off entry is needed.
   * - sign-off ``electrical``
     - Each tie cell drives at most eight inputs.
   * - sign-off ``placement``, ``routing``, ``lvs``, ``drc``
     - The spares and their tie cells are placed, routed, extracted and compared like other cells.


Release 1.2: clip flags
=======================

A host that programs too small a shift for three loud carriers clips the port's model input, and the
port's LMS fit then learns the clipped signal, with no sign of it at any register. Release 1.2 adds a
sticky clip flag per port in bit 2 of ``shift[p]``, set when the port's combiner clamps a component of
a valid combined sample and cleared by a write of 1 to that bit. The interface document gives the rule
(Clip flags), with the outcome where a clamp and a clearing write meet at one edge.

Release 1.2 made the change as a metal-only ECO on the routed top of Release 1.1, wired into 40 of
the top's spare cells, and left the flags on no scan chain so that Release 1.1's scan patterns held
(run K1). Release 2.0 takes the change into the base RTL. Each combiner gives a clamp strobe for each
of its two phases, taken from its sum registers, and the register block holds the four flags and
returns them in bit 2 of the shift registers' read data. The flags are ordinary ``clk`` registers on
the register block's reset, so ``rst_n`` clears them, the scan swap and stitch put them on the top's
``clk`` chains like every other flop, and every check treats them as it treats other registers. The
top's bench runs the ``clip_flag`` test inside its ``delay_fill`` run, since the sign-off command takes
at most twelve runs of a bench.


Fill
====

Both levels get fill in their GDS (since Release 1.3), so that the block meets the kit's density
rules by itself, because a hardened block is a sealed GDS that the chip's own fill does not enter. Fill is
drawn after the final database of each level and only into a copy of its GDS
(``build/LEVEL/filled.gds``). The cells, wires and vias stay as routed, and the final DEF does not
change. Fill does change the masks of every layer it touches, Activ and GatPoly included.

The fill stage has two steps. ``flow/fill_query.tcl`` reads the final database and lists the
outline, each macro and partition with the routing layers that its abstract uses, the block's pins
and the wires and vias of every clock net. ``flow/fill.py`` reads that list and the level's GDS, works
out the free area of each layer and cuts it into fill shapes on the layer's fill datatype (22), in
the level's own cell. ``make fill-amp_model`` and ``make fill-mimetite`` run it, and the
partition's hand-off GDS is the filled one, so all four placements carry the same fill.

What each level fills
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Left out
   * - ``amp_model``
     - Activ, GatPoly, Metal1 to Metal5, TopMetal1
     - Metal1 to Metal4 and the device layers over its SRAM. TopMetal2, which belongs to the top's
       grid above the partition.
   * - ``mimetite``
     - Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2
     - Every layer of a partition, from Activ to TopMetal1, inside its outline. Activ to Metal4 over
       each SRAM. TopMetal2 is filled over the partitions too.

The SRAMs draw Activ to Metal4, and their abstracts block Metal1 to Metal4. A partition's abstract
blocks Metal1 to TopMetal1. The query takes these layers from each abstract's pins and
obstructions, so a change of macro or abstract carries through.

Fill shapes
-----------

Each layer's free area is cut by a grid of gaps that starts at the outline's lower left corner, so
that every piece of it lies within one grid square. The pieces of each square are then drawn as
rectangles, all of them together, because two pieces that a keep-out separates can still meet at a
corner. The largest rectangle inside them is taken, the gap is cleared around that rectangle, and
the search goes on in what is left. A rectangle is kept when both its sides are at least the minimum
width and its area at least the minimum area. A square is at most the largest shape, so no fill
shape exceeds the kit's maximum width, and any two fill shapes are at least the gap apart. Because
the grid is fixed to the outline, a later change of the wiring changes only the fill around it, and
because every fill shape is a rectangle, that change can remove and restore the fill shape by shape.

.. list-table::
   :header-rows: 1

   * - Layer
     - Largest shape (um)
     - Minimum width (um)
     - Minimum area (um2)
     - Gap (um)
     - Kit rules
   * - Activ
     - 5.0 x 5.0
     - 1.0
     - 0.122
     - 1.0
     - AFil.a, AFil.a1, AFil.b, Act.d
   * - GatPoly
     - 5.0 x 5.0
     - 0.7
     - 0.09
     - 0.8
     - GFil.a, GFil.b, GFil.c, Gat.e
   * - Metal1 to Metal5
     - 5.0 x 5.0
     - 1.0
     - 0.144
     - 0.6
     - MFil.a1, MFil.a2, MFil.b (0.42), Mn.d
   * - TopMetal1, TopMetal2
     - 10.0 x 10.0
     - 5.0
     - none
     - 3.0
     - TM1Fil.a, TM1Fil.a1, TM1Fil.b, and the same for TopMetal2

The kit gives no minimum area for fill, so the fill takes the minimum area of the drawn layer
(0.144 um2 is that of Metal2 to Metal5, above Metal1's 0.09 um2). The minimum width already keeps
every rectangle above it. Activ fill uses squares of 5.0 um with 1.0 um gaps (69% of a free square)
instead of the kit's own 3.4 um squares on a 5.0 um pitch (46%), because Activ has little free area
(see below). The metal gap of 0.6 um is above the kit's 0.42 um so that the 5 um squares, which are
wide metal, keep a margin to each other.

A piece that a wire or via cuts into an L or a notched shape gives up the gap between its
rectangles. Against the first fill, which drew such pieces whole, that cost the partition 0.3 to 1.3
points of fill on Metal2 to Metal5 and gained 0.2 on Metal1 (run F4).

The fill stage reads the written GDS back and stops on any fill polygon with more than four corners,
any two fill edges closer than the gap and any place narrower than the minimum width. It reports the
three counts of each layer in ``build/LEVEL/fill/fill.txt``. The first fill had 27,389 such polygons,
539 such pairs and 737 such places in the partition (run F4). The sign-off's DRC checks fill against
drawn metal and the largest fill width, but not the fill's own spacing and minimum width (MFil.b,
MFil.a1), so it did not see them.

Distances
---------

Every distance is from the fill shape's edge to the nearest edge of the named shape, on the same
layer unless the table says otherwise. On a neighbouring layer it is measured in the plane, so a fill
shape keeps 2.0 um clear of the outline that the clock wire above or below it draws.

.. list-table::
   :header-rows: 1

   * - Distance to
     - Metal1 to Metal5 (um)
     - TopMetal1, TopMetal2 (um)
     - Activ, GatPoly (um)
   * - any drawn shape of the layer, signal or supply
     - 0.6
     - 3.0
     - not filled where cells stand
   * - the wires and vias of a clock net on the layer or on the metal layer above or below it
     - 2.0
     - 3.0
     - not applicable
   * - the block's pins
     - 1.0
     - 3.0
     - not applicable
   * - the outline, and the outline of each partition or SRAM on the layers that it uses
     - 0.5
     - 3.0
     - 1.0
   * - the outline of any placed cell, SRAM or partition
     - not applicable
     - not applicable
     - 1.1

The reasons are these.

* **Signal wires, 0.6 um.** The kit asks for 0.42 um (MFil.c). Metal2 to Metal4 carry only 8% to 12%
  of the partition's area, in wires 0.2 um wide on a 0.48 um pitch, so the free area is mostly strips
  between wires, and the fill has to reach 35% of the area (Mn.j). With the grid above, the
  partition's Metal2 reached 39.9% at 0.6 um, 36.4% at 0.8 um and 32.6% at 1.0 um (run F1). 0.6 um is
  the widest distance that leaves Metal2 clear of 35% with room for the clock and pin keep-outs. At
  0.6 um a fill strip beside a wire adds about as much sidewall capacitance as a neighbour wire at
  0.6 um would, which the fill's timing check below bounds.
* **Clock wires, 2.0 um, on three layers.** A clock net's delay sets the skew at every register. At
  2.0 um the sidewall coupling to fill on the same layer is about a third of that at 0.6 um. Fill on
  the layers above and below a clock wire couples to it over its whole width, and with the keep-out
  on the clock's own layer alone it still delayed the partition's ``clk`` registers by 50 ps on
  average at the slow corner (grounded bound, run F4) and the top's clocks by about 0.13 ns (run
  M10). With the keep-out on the neighbouring layers too, the partition's delay is 13 ps. That costs
  0.4 to 5.0 points of fill per layer (run F4). TopMetal1 loses most, since one clock wire on
  Metal5 below it clears a row of its 10 um squares, and then Metal4, which lies between the clock
  wires of Metal3 and Metal5. The partition's Metal2 is left at 35.6% against the 35% limit.
* **Pins, 1.0 um.** The wire that reaches a pin from outside may be wider than the pin, and the
  router ends it with a patch. 1.0 um keeps such an end at least 0.42 um from fill.
* **Outlines, 0.5, 3.0 and 1.0 um.** The chip's fill must keep out of the block's outline, but may
  come up to it. Fill inside the block then keeps at least the kit's fill-to-fill space from the
  chip's (MFil.b 0.42 um, TM1Fil.b and TM2Fil.b 3.0 um, AFil.b 1.0 um). The top keeps the same
  distance from each partition's outline, so top fill and partition fill are at least twice that
  apart.
* **Cells, 1.1 um.** The sign-off allows fill on a device layer only where no cell is placed. Every
  shape of a cell lies within its outline, so 1.1 um from each outline meets the kit's distances of
  Activ fill to gate poly and contacts (AFil.c, 1.1 um), to an n-well edge (AFil.d, 1.0 um) and to
  Activ (AFil.c1, 0.42 um), and of GatPoly fill to Activ and n-well (GFil.d, GFil.e, 1.1 um).

Activ
-----

Filler cells take every free site of the rows, and they draw no Activ, so Activ fill can only go
where no row is: the margin between the core and the outline, the halos of the SRAMs and the top's
channels. That is 6.7% of the partition's area and 7.0% of the top's outside the partitions (run
F1). With 5 um squares, the partition's Activ rises from 31.89% to 35.86% and the block's from
29.99% to 36.30% (run M10). GatPoly fill goes in what Activ fill leaves, at 1.1 um from it, which
is little. GatPoly needs no fill for its own rule, since the cells give 17.6% against 15% (GFil.g).

TopMetal2 of the partition
--------------------------

The partition draws no TopMetal2 and fills none, because the top's supply straps run there over
every placement. Alone, the partition therefore breaks TM2.c (25% of TopMetal2). Its density
configuration lists that rule as pending, and the top's sign-off DRC runs the density rules over the
whole block, the partitions' area with the top's straps and TopMetal2 fill included.

Fill and timing
---------------

The sign-off's parasitics come from the DEF, which has no fill. ``make fill-parasitics`` bounds what
the fill does to timing. It adds every fill rectangle, exactly as the GDS draws it, to a copy of each
level's database as a grounded shape, extracts with and without it at the slow and fast corners, and
compares the worst 100 setup and hold paths of each mode, the clock arrivals and the slews. Grounded
fill adds more capacitance than floating fill, so this is a bound. The extraction takes the cut
resistances of the technology LEF through ``flow/extraction_resistances.tcl``, as every extraction
of the flow does. The step fails when, in either mode, the worst setup slack with fill at the slow
corner or the worst hold slack with fill at the slow or the fast corner is negative.

On the partition, the bound with the fill of run F4 is:

.. list-table::
   :header-rows: 1

   * - Figure (``func``)
     - Without fill
     - With fill
   * - setup, slow (ns)
     - +0.299
     - +0.181
   * - hold, fast (ns)
     - +0.135
     - +0.139
   * - ``clk`` arrival at the registers, slow, mean and largest change (ps)
     - none
     - +13.3 and +23.7
   * - ``ring_clk`` arrival at the registers, slow, mean change (ps)
     - none
     - +8.6

Fill delays the top's clocks and the partitions' clocks by different amounts, and the difference
moves their offset at the partitions' boundary, which the clock balance holds within 0.05 ns.
``make flat-timing-fill`` therefore runs the clock report's flat sessions on the fill's parasitics
too, and fails an offset beyond 0.05 ns there as it does without fill.

Later ECOs
----------

The fill is in the GDS alone and is drawn from the final database, so an ECO works on the database
as before. The router does not see the fill, and the fill stage draws it again from the changed
database and GDS, after the ECO's routing. New or moved wires thus get the same distances as all
others, and the fill around the spare cells that the change uses is removed and restored in one step.
Activ and GatPoly fill depend only on the cells' outlines, which a metal-only ECO keeps, so those
masks stay as they are.


Memory depth
============

``MEMORY_DEPTH`` was planned at 2, to be set to 3 after the first synthesis if that brought the
partition nearer 18,000 cells. A trial synthesis at depth 3 gave 42,364 cells against 32,012 at
depth 2, so ``MEMORY_DEPTH`` stays at 2. All units work at both values, and the LMS latency test runs
at both.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Depth 2
     - Depth 3
   * - coefficients per port (``3 * MEMORY_DEPTH``)
     - 6
     - 9
   * - coefficient addresses
     - 0x0100 to 0x0105
     - 0x0100 to 0x0108
   * - sweep period and refresh of each coefficient
     - 6 cycles
     - 9 cycles
   * - LMS latency bound (``3 * MEMORY_DEPTH + 5``)
     - 11 cycles
     - 14 cycles
   * - samples in a run before a reference is trainable
     - ``align_delay + 9``
     - ``align_delay + 10``
   * - LMS latency measured
     - 11 edges
     - 14 edges
   * - partition cells (synthesis)
     - 32,012
     - 42,364 (trial)


Release 2.0: area recovery
==========================

Release 2.0 keeps the function, throughput, latencies and sign-off of Release 1.3 and aims at a die
of at most 5,560,000 um2, about 10% below the 6,175,180 um2 of Release 1.3. The die is set by the
partitions (section Die), so the partition's own area comes first. Every idea below was judged at
synthesis, and the kept ones at placement with timing, before any routing.

Schedule of the multiply-accumulate array
-----------------------------------------

The array forms the ``3 * MEMORY_DEPTH`` complex products of one slot in one cycle, with three real
products each and one lane wired to each coefficient. Slot A comes once per sample and slot B once
per sample, so in steady traffic the array is busy in every cycle. Slot A's products are always
used, because each one reaches ``out_data``. Only the slot B estimates that a sweep can take are
needed.

A sample that the ``in_data`` boundary register takes at edge ``t`` reaches the array as slot A at
edge ``t + 6``, and its result loads ``out_data`` at ``t + 13``. The alignment SRAM is written at
``t + 1`` and read at ``t + 2``, and the aligned sample enters the pipeline as slot B at ``t + 4``
(``t + 5`` when the next sample follows at ``t + 3``), so it reaches the array at ``t + 9`` or
``t + 10``. Samples are at least two edges apart, so slot A and slot B each come at most every
second edge. Because of the extra edge at a spacing of three, the reference that pairs with a sample
is fixed in edges, not in samples: a reference sampled at edge ``T`` pairs with the estimate that
stood in ``y_hat`` at ``T``.

A slot B estimate reaches ``y_hat`` five edges after the slot's array edge, and a sweep that starts
at edge ``c`` takes the reference sampled at ``c``, or else the one sampled at ``c - 1``, with the
estimate that stood in ``y_hat`` at that edge. Two estimates can therefore reach a sweep: the last one
of a slot B at or before ``c - 5`` (for a reference at ``c``) and the last one at or before ``c - 6``
(for a reference at ``c - 1``). Which of the two is taken is known only at edge ``c``, after the
products of both are due, so both must be formed.

.. list-table::
   :header-rows: 1

   * - Traffic (one sample every two cycles)
     - Slot B estimates a sweep can take
     - Complex products a cycle, depth 2
   * - slot B on even offsets from ``c``
     - one in three samples (``c - 6``)
     - 3 + 1 = 4
   * - slot B on odd offsets from ``c``
     - two in three samples (``c - 7``, ``c - 5``)
     - 3 + 2 = 5
   * - present array
     - every one
     - 6

The worst case sets the size, so a schedule that forms only the products that can be used needs at
least five lanes at depth 2 (15 real products instead of 18). At depth 3 the sweep period of nine
edges is odd, so the two cases of the table alternate from sweep to sweep, and steady traffic needs
4.5 + 1.5 = 6.0 products a cycle. Bursts of traffic need seven lanes there (21 real products instead
of 27). No sample moves, so neither latency changes, and the alignment SRAM keeps its port use (write
in slot A, read one edge later).

Such a schedule spreads each slot over several cycles, and three things come with it.

- Coefficient k changes only at the edges at which the updater writes index k, because a ring write
  is held for that cycle. A product of coefficient k for a slot at edge ``E`` must use the value that
  k holds at ``E``, so it can be formed from k's last write at or before ``E``, once its basis term is
  in the tap line, until ``E``. Formed later, it would delay the slot's result. The older tap's
  products can therefore be formed up to a sample period ahead, for four of the six coefficients at
  depth 2 and seven of the nine at depth 3, and the newest tap's from the edge before ``E``, when the
  basis register holds it.
- Slot B usage comes in bursts. With a gap in the samples, the estimates at ``c - 7``, ``c - 5`` and
  ``c - 3`` can all be taken (the last by the next sweep, when no slot B falls between ``c - 2`` and
  ``c``), while forward slots run at ``c - 10``, ``c - 8``, ``c - 6`` and ``c - 2``. An exhaustive
  enumeration of sample sequences and sweep phases found that five lanes meet every deadline at depth
  2 when a scheduler forms each product ahead, earliest deadline first, with no copy of old
  coefficient values. It needs the newest basis term one edge before ``E``, which the tap line gives.
- A shared lane takes its coefficient (50 bits in the present form) and its basis term (24 bits)
  through a multiplexer, and the partial sums of a slot spread over several cycles must be held: up to
  two slot A sums and the slot B sums are open at once.

In run A1 the array is 195,931 um2 with 506 registers, so one lane of six is about 28,500 um2 of
multipliers and sum tree. The multiplexers of five lanes with fixed coefficient sets (about 520
two-input multiplexers, 4,700 um2), the slot B accumulators (124 scan flops and their adders, about
9,400 um2) and as many again for the open slot A sums take nearly all of it back, before the
scheduler's control. The array therefore keeps its schedule, and the three-product form that it has
(616 partial-product bits a coefficient, about 20% fewer than four real products).

Floorplan
---------

The die is the partition block, the SRAM column in the west and the edge strips (section Die), at
3:2. The partitions' placed cells are as large as in Release 1.3 and already stand at 57.4% of
their core, so a smaller die needs a narrower SRAM column. Run U1 (``runs/outline-1.rst``) tried a partition 18.9 um
lower, one pitch of the top's Metal5 strap pair, with the column narrowed to keep 3:2.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Area
     - SRAM column
     - Global route of the top
   * - 3,038.4 by 2,032.38 (Release 1.3)
     - 6,175,180 um2
     - 945.12 um
     - no overflow
   * - 3,013.44 by 1,994.58
     - 6,010,500 um2 (-2.7%)
     - 897.12 um
     - 363 tracks over
   * - 2,988.0 by 1,994.58
     - 5,959,800 um2 (-3.5%)
     - 871.68 um
     - 3,247 tracks over

The strip between the column and the partitions carries every vertical route between the lane
channels, the fading multipliers' outputs and the port sums into the horizontal channel, and both
narrower columns overflowed where the port sums leave it. Strips narrower than 50 um left room for one
supply strap. Release 2.0 keeps the die of Release 1.3, and the die-area goal of 5,560,000 um2 stays
open with that figure (``signoff/pending``).

Arithmetic and synthesis settings
---------------------------------

The other arithmetic forms were synthesized alone (run A2, records in ``runs/area-2.rst``), with the
whole partition for the settings (run A1). None is kept, because each gains less than the spread that
synthesis itself shows between two equal netlists, or loses area after placement.

.. list-table::
   :header-rows: 1

   * - Idea
     - Figure
     - Kept
   * - array with the sum on the basis side, ``(a_i + a_q)(p_i + p_q)``, and the coefficients stored as
       ``i`` and ``q`` (32 bits instead of 50)
     - 398 registers instead of 500 and the same cell area (191,225 against 191,264 um2), about
       1,500 um2 less after the scan swap, with 0.06 ns less slack
     - no
   * - LMS updater with three real products, sharing ``phi_i (e_i + e_q)``
     - 38,659 against 39,756 um2 (2.8% of the updater, 0.3% of the partition)
     - no
   * - array fed from the tap lines through a select, without the operand register
     - 144 registers fewer, but 439,346 against 432,511 um2 for the partition, as the multipliers grow
       to meet the clock
     - no
   * - synthesis at high effort
     - 1.1% less cell area at synthesis, 0.6% less after placement, and one to three more tracks of
       global route overflow in the array
     - no


Known risks
===========

The requirements name the known risks of the layout. Each is met by a choice of this plan, and the
figures below show how it came out in run M2 (commit 0e6e44d).

The global-route figures come from ``flow/region_usage.tcl``, which reads the capacity and usage
that global routing saves in a level's database. Usage there counts the tracks taken by global
routes and by blockages (macros, supply straps and the routing blockages over the partitions), and
overflow counts the tracks beyond capacity. The overflow totals agree with the router's own
congestion reports of that stage to within one percent at the top and one track in the partition.
A group of cells is taken as the box from the 10th to the 90th percentile of its named cells (its
registers and clock gates), since synthesis gives no other cell its module's name. To refresh the
figures, run the script in the layout tool (``LAYOUT_TOOL`` in ``tools/flow.mk``) with
``REGION_DB`` set to the level's ``build/LEVEL/results/ihp-sg13g2/LEVEL/base/5_1_grt.odb`` and
``REGION_REPORT`` to the report to write. The slacks come from the sign-off's timing folders of each
level, ``build/signoff/LEVEL/timing/MODE/CORNER/``.

Multiplier-dense partition around its strip SRAM
------------------------------------------------

The partition was placed at 56% (run P1), most of it the multiply-accumulate array, around a 416.64
by 118.78 um SRAM that blocks Metal1 to Metal4 and has all its pins on one edge. The SRAM lies in the
outer corner in R0 with its pins facing south into the logic. A 20 um halo and a 40 um keep-out on
the pin side keep rows away from it, so that its 186 signal pins can escape. The array takes the
middle of the core and the boundary registers its inner corner (see Floorplan, Partition).
Congestion was judged at global route.

.. list-table::
   :header-rows: 1

   * - Region of ``amp_model``, run M2
     - Tracks taken
     - Overflow
   * - whole partition
     - 66.9%
     - 44 tracks in 36 gcells
   * - SRAM and its pin-side keep-out
     - 77.2%
     - none
   * - east of the SRAM, level with it
     - 55.7%
     - none
   * - multiply-accumulate array
     - 71.6%
     - 3 tracks in 3 gcells
   * - tap line
     - 65.2%
     - none

The router finished with no violation, and DRC was clean (run M2). The partition's worst setup path,
+0.409 ns at the slow corner (run M2), runs from one of the tap line's operand registers through a
multiplier into the array's first partial-sum register.

Coefficient fanout from the updater
-----------------------------------

The coefficient registers sit inside the array, beside the multipliers that they feed, and the
updater reaches them through one narrow port: a ``3 * MEMORY_DEPTH``-way read multiplexer and one
32-bit write bus, one coefficient each cycle. The sum and difference that the array's three-product
form needs are formed once on the write bus, and each coefficient loads through its own clock gate,
so one coefficient's wires, not all six, run between the updater and the array.

.. list-table::
   :header-rows: 1

   * - Figure of ``amp_model``, run M2
     - Value
   * - tracks taken around the coefficient registers
     - 71.7%, no overflow
   * - tracks taken around the updater
     - 72.5%, 8 tracks of overflow in 7 gcells
   * - worst setup path through the fanout, slow corner: from the updater's phase counter through the
       read multiplexer, the add and clamp and the write bus into coefficient 3
     - +0.491 ns
   * - worst setup path of the updater's own basis select into its multiplier, slow corner
     - +0.415 ns

Carrier bus into six delay lines
--------------------------------

The 24 pins of each lane enter level with that lane's channel, its pin registers sit at the
channel's mouth, and its delay line faces its pair across the channel (see Floorplan, West SRAM
column). Each lane's bits can therefore run straight east into their own channel without crossing
the column.

.. list-table::
   :header-rows: 1

   * - Figure of ``mimetite``, run M2
     - Value
   * - setup slack of ``car_data`` and ``car_valid`` against the 3.4 ns budget, slow corner
     - +2.040 ns (``car_valid``)
   * - hold slack of the carrier pins, fast corner
     - +0.144 ns (``car_data[13]``)
   * - tracks taken in the lane channels 0 to 4
     - 67.8%, 75.8%, 73.7%, 73.6% and 60.7%
   * - overflow in the lane channels 0 to 4
     - 2, 25, 14, 11 and 2 tracks
   * - tracks taken in the whole west region
     - 78.8%, 1,767 tracks of overflow in 846 gcells
   * - of that, the 110 um strip east of the SRAMs (fading multipliers and combiners)
     - 71.8%, 1,598 tracks of overflow in 691 gcells, 1,068 of them on Metal2 and 522 on Metal4

The lane channels stayed at or under 76% of their tracks. The crowded part of the west region is
the strip east of the column, on the vertical layers, and the router closed it with no violation
(run M2). The top's worst hold slack, +0.109 ns at the fast corner, lies inside the column, on the
read address of lane 5's delay line.

Port sums and outputs in the channels
-------------------------------------

The mirrored placement turns every partition pin to the hub. The port sums come along the west arm
of the horizontal channel, the outputs leave along its east arm to the port registers in the east
strip, the reference streams come up the south arm of the vertical channel, and the clocks and the
ring come down its north arm. Routing blockages keep the top's signals off the partitions, so these
nets must stay in the channels.

.. list-table::
   :header-rows: 1

   * - Region of ``mimetite``, run M2
     - Tracks taken
     - Overflow
   * - horizontal channel, west arm
     - 75.0%
     - none
   * - hub, where the channels cross
     - 87.7%
     - 22 tracks in 20 gcells
   * - horizontal channel, east arm
     - 75.8%
     - 12 tracks in 11 gcells
   * - vertical channel, south arm
     - 76.5%
     - 807 tracks in 513 gcells
   * - vertical channel, north arm
     - 66.2%
     - 45 tracks in 38 gcells
   * - east strip
     - 51.1%
     - none
   * - whole die
     - 89.6% (the partitions' blocked area counts as taken)
     - 2,688 tracks in 1,458 gcells

The overflow in the hub and the arms of the vertical channel lies mostly on Metal2 and Metal4. The
router closed every one of these regions with no violation and no open net (run M2). The table is of
run M2; on the layout of run N4 the whole die overflowed by 167 tracks, 98 of them in the south arm
below the crossing and 48 at the west mouth of the horizontal channel (``runs/closure-2.rst``). Since
run O2 the global route ends with no overflow at both levels (``runs/closure-3.rst``). The outputs
leave with +2.978 ns of setup slack against their 3.0 ns budget at the slow corner, and +0.213 ns of
hold at the fast one.

Latency bound on the long routes
--------------------------------

The latency budget fixes the register stages of each long route before layout: one pin register per
lane at its channel's mouth, two stages from the combiners to the hub, a hub register and a port
register on the way out, and one cycle of reserve (see Latency). The edges are those of the
interface document, sections Carrier pipeline and References at the top.

.. list-table::
   :header-rows: 1

   * - Stage of ``mimetite``
     - Edges
     - Setup slack, slow corner, run M2
     - Hold slack, fast corner, run M2
   * - ``car_data`` pin to the lane's pin register
     - ``B``
     - +2.437 ns
     - +0.144 ns
   * - combiner to transport register
     - ``B+6`` to ``B+7``
     - +2.758 ns
     - +0.169 ns
   * - transport register to hub register, along the west arm
     - ``B+7`` to ``B+8``
     - +5.372 ns
     - +0.201 ns
   * - hub register to the partition's pin (timed with the partition's view)
     - ``B+8`` to ``B+9``
     - +3.984 ns
     - +0.531 ns
   * - partition's pin to hub register
     - ``B+22`` to ``B+23``
     - +4.337 ns
     - +0.423 ns
   * - hub register to port register, along the east arm
     - ``B+23`` to ``B+24``
     - +5.594 ns
     - +0.179 ns
   * - port register to the ``out_data`` pin
     - ``B+24``
     - +2.978 ns
     - +0.213 ns
   * - ``ref_data`` pin to its pin register
     - ``F``
     - +1.863 ns
     - +0.144 ns
   * - pin register to hub register, along the south arm
     - ``F`` to ``F+1``
     - +5.630 ns
     - +0.137 ns
   * - hub register to the partition's pin (timed with the partition's view)
     - ``F+1`` to ``F+2``
     - +4.698 ns
     - +0.457 ns

The carrier latency measured on the top testbench's sustained workload is 25 cycles against the 26
of the requirement (run M2). Every stage along the channels has at least 3.9 ns of setup slack at
the slow corner, so no long net needed a stage beyond the plan's, and the reserve cycle is still
free.
The two reference stages count against no latency bound, because the LMS latency starts at the
partition's pin.
