=================================
P1: first placement of both levels
=================================

Run P1 built both levels from a clean checkout of commit 622fa5f with ``make place check timing``
(8 threads, 62 s in all). It is the first full-size netlist of Mimetite-IMD at ``MEMORY_DEPTH`` 2.

Cell counts
===========

Synthesis at the slow corner gave the following counts (buffers included, as synthesis reports them).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Estimate (cells)
   * - ``amp_model`` at depth 2
     - 32,012
     - 2,025
     - 389,771
     - 18,000
   * - ``amp_model`` at depth 3 (trial synthesis)
     - 42,364
     - n/r
     - n/r
     - 18,000
   * - ``mimetite``, partitions as black boxes
     - 17,459
     - 2,756
     - 275,075
     - 13,000

Depth 2 is the nearer of the two to the estimate of 18,000 cells, so ``MEMORY_DEPTH`` stays at 2. The
partition is still 1.8 times its estimate. Most of it is the multiply-accumulate array (about 20,000
cells for 18 real products of 12 by 17 bits), which the architecture fixes: every sample needs all
``3 * MEMORY_DEPTH`` complex products in one cycle of each slot. Nothing was padded or cut. With four
placements the design holds about 156,000 placed cells against the planned 85,000, so the partition
core is 961 by 903 um instead of 820 by 815, and the top is 3,038 by 2,032 um (6.18 mm2, ratio 1.495).

Placed timing
=============

Both levels meet setup after placement, so no RTL change was needed for long paths.

.. code-block:: text

   amp_model  worst slack max 0.09   tns max 0.00
              u_tap_line.taps_slot_b -> u_mac_array.imaginary_stage[0][26]      0.09
   mimetite   worst slack max 0.45   tns max 0.00
              u_lane1.u_ram.u_macro/B_DOUT[0] (SRAM read) -> u_lane1.captured[0]  0.45

The partition's worst path starts at the slot select of the tap line, which fans out to every basis
operand of the array, and ends in the first partial-sum register of the array. It is the path to watch
after the clock tree, since 0.09 ns leaves little for clock skew. The top's worst paths are SRAM reads
into their capture registers at the macro pins.

Not checked in this run: clock trees, routing, extraction, hold after the tree, and the fast corner.
