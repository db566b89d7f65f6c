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
     - Own cells (estimate)
     - SRAMs
   * - top
     - ``mimetite``
     - 1
     - 13,000
     - 6 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (delay lines),
       3 x ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (fading tables)
   * - partition
     - ``amp_model``
     - ``u_amp0`` to ``u_amp3`` (ports 0 to 3)
     - 18,000 each
     - 1 x ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (alignment delay line)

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


Data flow
=========

A sample is complex, 12-bit I and 12-bit Q. One sample period is two ``clk`` cycles, so each
carrier and each port moves one sample every two cycles (66.5 MS/s).

Carrier ingest
--------------

``car_data`` carries six lanes of 24 bits. Beats come in pairs. In phase 0 lane ``l`` holds carrier
``l``, and in phase 1 it holds carrier ``l+6``. The first beat after an idle cycle or after reset is
phase 0, so one idle cycle re-aligns the pairs. Each lane has a pin register at the mouth of
its channel in the west SRAM column.

Delay lines
-----------

Lane ``l`` has one two-port 256x32 SRAM. Words 0 to 127 hold carrier ``l`` and words 128 to 255
carrier ``l+6``, so port A writes one half while port B reads the other. Each carrier has a 7-bit
delay, a write pointer and a fill count. A word that has not been written since ``rst_n`` reads as
zero, so neither stale data nor unknown values reach the combiners. The read data is captured by a
register placed at the SRAM pins, because the SRAM's clock-to-output of 5.0 to 5.6 ns at the slow
corner (kit Liberty) leaves only about 1.4 ns of the period after derates and uncertainty.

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
taps are kept in separate tap lines. The coefficient registers sit inside the array.

LMS updater
-----------

When a reference sample arrives, the partition stores it together with the estimate and the aligned
basis taps that belong to it, and marks the set trainable only if all taps come from the current
run of samples. A sweep visits one coefficient each cycle without pause, so each coefficient is
refreshed once every ``3 * MEMORY_DEPTH`` cycles. A sweep takes the reference of its first cycle or
the cycle before, and older references are discarded. The updater reads, adds and writes a
coefficient in the same cycle through a ``3 * MEMORY_DEPTH``-way multiplexer and a narrow write bus.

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
(figures ``carrier_latency_cycles`` and ``port_cycles_per_sample``), and a test of its own measures
the LMS latency at the coefficient registers.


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

The partition core is sized from its standard-cell area and its SRAM at 56% utilization, where
utilization counts the standard cells and the SRAM against the core area. The SRAM size comes from
the kit's LEF. The estimate uses 18 um2 per cell after scan, clock tree and repair. The synthesized
cell area grows by about 35% on its way there (scan flops about 12%, the clock tree and repair
buffers about 20%), so that factor is applied to the first synthesis' area.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis
   * - standard cells
     - 18,000
     - to be filled from the first synthesis
   * - standard-cell area after scan, tree and repair
     - 324,000 um2
     - to be filled from the first synthesis (synthesized area x 1.35)
   * - SRAM ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um
     - 49,488.5 um2
     - 49,488.5 um2
   * - core area at 56%
     - 666,944 um2
     - to be filled from the first synthesis
   * - core outline
     - 820 x 815 um (668,300 um2, 55.9%)
     - to be filled from the first synthesis

Keep the core close to square, because the die height and the channel lengths follow from it. The
SRAM lies flush with the north and west core edges of the master (the outer corner) in R0, so that
its pins, which are all on its lower edge on Metal2, face south into the logic. It blocks Metal1 to
Metal4. It has a halo of 20 um on its east side and a pin-side band of 40 um in which placement
density is limited to half, to let its 186 signal pins escape. The halo and band take 436.6 x 158.8
um (69,300 um2), so on the estimate the standard cells fill 54% of the rest of the core.

The I/O registers sit at the south-east (inner) corner, the drive scaling, basis generator and tap
lines beside them, the multiply-accumulate array in the middle with the coefficient registers, and
the LMS updater between the array and the ``ref_*`` pins. All 109 pins sit within about 150 um of the
south-east corner: the 50 pins of ``in_*`` and ``out_*`` on the south edge (Metal4), and the 59 pins
of ``ref_*``, the ring, scan, resets, ``scan_en``, ``test_mode`` and both clocks on the east edge
(Metal3). Metal2 is left free of pins because the cells' wiring crowds it.

Die
---

The four partitions form a 2 by 2 block, mirrored about a central cross of two 80 um channels:
``u_amp0`` north-west in R0, ``u_amp2`` north-east in MY, ``u_amp1`` south-west in MX and ``u_amp3``
south-east in R180. Each orientation turns the master's south-east corner toward the hub, so all
partition pins face a channel and the routes from the hub have the same length and the same register
stages. North partitions serve the north combiner's ports (0 and 2).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - partition block width
     - 2 x 820 + 80
     - 1,720 um
   * - partition block height
     - 2 x 815 + 80
     - 1,710 um
   * - die height
     - block height + north strip 50 + south strip 50
     - 1,810 um
   * - die width
     - 1.5 x die height (3:2)
     - 2,715 um
   * - west region width
     - die width - block width - east strip 50
     - 945 um
   * - die area
     - 2,715 x 1,810
     - 4.91 mm2

With a core of ``w`` by ``h`` um from the first synthesis, the die is ``1.5 (2h + 180)`` by
``2h + 180`` um and the west region is ``3h + 140 - 2w`` um wide. The west region must hold the
784.5 um fading tables plus about 140 um for the combiners, and the west column needs
``2h + 80`` um to be at least 1,558 um (the macros and six channels of 60 um, below). If the core
comes out less than about 740 um high, the column sets the die height instead, and the north and
south strips take up the difference.

The strips, about 50 um wide on the north, south and east edges, hold the ring head and tail, the
reference pin registers and the output port registers. The top's own logic of about 13,000 cells
(234,000 um2) fills about 17% of the die area left after the partitions and SRAMs (1.38 mm2), so the
die size is set by the partitions and not by the top.

West SRAM column
----------------

The nine top SRAMs stand in one column in lane order, placed 20 um from the west edge. Each SRAM has
its pins on its lower edge, so R0 puts them south and MX puts them north. Each fading table sits
between its two lanes and faces the channel of its even lane, and each lane has a channel
whose west mouth holds that lane's pin register. The ``car_data`` pins of lane ``l`` are placed on the
west edge level with channel ``l``.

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
     - MX
     - 136.97
     - channel 1
   * - 4
     - delay line, lane 2
     - R0
     - 136.97
     - channel 2
   * - 5
     - fading table 1
     - MX
     - 118.78
     - channel 2
   * - 6
     - delay line, lane 3
     - MX
     - 136.97
     - channel 3
   * - 7
     - delay line, lane 4
     - R0
     - 136.97
     - channel 4
   * - 8
     - fading table 2
     - MX
     - 118.78
     - channel 4
   * - 9
     - delay line, lane 5
     - MX
     - 136.97
     - channel 5

Channel ``2t`` lies between delay line ``2t`` and table ``t``, and channel ``2t+1`` between table
``t`` and delay line ``2t+1``. The backs of delay lines 1 and 2, and of 3 and 4, face each other
10 um apart. The macros take 1,178.16 um of the 1,710 um between the strips, the two back-to-back
gaps take 20 um, and the six lane channels share the remaining 511.8 um, so each is 85 um high. The
delay lines are 702.83 um wide and the tables 784.48 um, which leaves 140 um of the west region east
of the tables and 222 um east of the delay lines for the fading multipliers and the combiners. The
combiners lie at the mouth of the horizontal channel, between channels 2 and 3.

Channels and hub
----------------

Top signals stay in the channels and the top's own area and never cross a partition, which routing
blockages over the partitions enforce. An 80 um channel holds 190 tracks on each horizontal layer
(Metal3 and Metal5 at 0.42 um pitch) and 166 on each vertical layer (Metal2 and Metal4 at 0.48 um).
The busiest arm carries 100 signals, under a third of the tracks on two layers, so Metal5 keeps room
for the top's straps.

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
about 69 um2, 20,700 um2 in all. At 60% density they need 34,500 um2, so they fill the 80 x 80 um
crossing and about 90 um of each arm next to it.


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

The ring has no register between two partitions, so a hop from one partition's ring node to the next
is split three ways. Each partition keeps 9.77 ns at its end and the top's wire gets the 20.23 ns
between them, which is why the ring pins carry 30 ns of external delay in each direction. Scan ports
take the top's scan budget of 20 ns in mode ``shift``, where both clocks run at 40 ns. The raw
resets are bounded so that a release reaches all levels' synchronizers in the same cycle (see the
interface document, section Resets).

Minimum delays are zero, so each side fixes its own hold margin.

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
     - previous node's end and the wire, 30 ns
     - input delay 30 ns (min 0)
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``, func
     - ring node to pin, 9.77 ns
     - wire and the next node's end, 30 ns
     - output delay 30 ns (min 0)
   * - ``scan_in[4:0]``
     - shift, 40 ns
     - pin to first chain flop, 19.77 ns
     - top chain and lockup latch to pin, 20 ns
     - input delay 20 ns (min 0)
   * - ``scan_out[4:0]``
     - shift, 40 ns
     - last chain flop to pin, 19.77 ns
     - pin to lockup latch and top chain, 20 ns
     - output delay 20 ns (min 0)
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - pin to synchronizers, 1.0 ns
     - north pin to partition pin, 1.5 ns
     - maximum delay 1.0 ns, no hold check
   * - ``scan_en``, ``test_mode``
     - constant in each mode
     - none
     - none
     - case analysis
   * - ``clk``, ``ring_clk``
     - clocks
     - own tree
     - hub tree, balanced
     - clock definitions

Flat timing across both levels with extracted parasitics checks each budget in all four placed
contexts.


Power grid
==========

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The
partition may drop 2.0% (24 mV of 1.2 V) and the top grid 1.0% (12 mV).

The partition has Metal1 rails along its rows, horizontal Metal5 straps, which also cross its SRAM's
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and vertical TopMetal1 straps, which are its
supply pins. The top runs horizontal TopMetal2 straps over the whole die and joins them to the
partitions' TopMetal1 pins by vias alone. Outside the partitions it adds TopMetal1, Metal5 and Metal1
rails, and Metal5 straps over the top SRAMs cross their Metal4 supply pins. The top is fed at both
ends of each TopMetal2 strap, on the west and east edges, where the chip's supply ring joins it,
and the IR analysis uses those feed points alone. A script of the project checks the current density
of the straps and vias against the technology LEF's DC limits.


Clock trees
===========

``clk`` enters on the north edge above the vertical channel, runs down the channel to the hub, and
drives the four partition clock pins from there, so all partitions see the same top insertion delay.
The tree of the top's registers branches from the same trunk. The hub registers on the partition
ports are balanced to the mean arrival at the partitions' boundary registers, which the partition's
timing views give. SRAM clock pins may arrive up to 0.5 ns before their capture registers, which
gives the SRAM read paths that much more time. The cells' fanout limit of 8 binds the tree, so leaf
clusters hold at most 8 sinks. ``ring_clk`` follows the same route with a small separate tree for
the ring nodes, the tail and the ring sides of the crossings.


Scan
====

Scan is full, with mux-D scan flops swapped in after the floorplan and stitched by location. Clock
gates (``sg13g2_slgcp_1``) take ``scan_en`` as their test enable, and ``test_mode`` selects the raw
resets in place of the synchronized ones. Each chain stays on one clock, and no chain ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Route
     - Length
   * - partition
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - the partition's ``clk`` flops, split evenly
     - to be filled from the first synthesis
   * - partition
     - ``scan_in[4]`` to ``scan_out[4]``
     - ``ring_clk``
     - the partition's ring flops
     - to be filled from the first synthesis
   * - top
     - ``scan_in[c]`` to ``scan_out[c]``, ``c`` = 0 to 7
     - ``clk``
     - top ``clk`` flops, then chains ``2(c mod 2)`` and ``2(c mod 2)+1`` of the partition
       that serves port ``floor(c/2)``
     - to be filled from the first synthesis
   * - top
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``ring_clk``
     - top ring flops, then the ring chains of the partitions in ring order
     - to be filled from the first synthesis

A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain crosses a level boundary.


Memory depth
============

``MEMORY_DEPTH`` is planned at 2 and may be set to 3 after the first synthesis, whichever brings the
partition nearer 18,000 cells. All units work at both values.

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
   * - partition cells
     - to be filled from the first synthesis
     - to be filled from the first synthesis

Chosen depth: to be filled from the first synthesis.
