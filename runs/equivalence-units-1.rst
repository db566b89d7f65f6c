===================================================
E1: equivalence of the multiplier units, one by one
===================================================

Sign-off's RTL check of run S3 proved the next state of every register but the multipliers' and left
those to random simulation. Its notes read:

.. code-block:: text

   amp_model: not a full proof: 256 of 6275 compare points rest on 20000 random cycles
              (u_basis_generator.basis[24], u_basis_generator.basis[25], u_basis_generator.basis[26] and 253 more)
   mimetite:  not a full proof: 336 of 11362 compare points rest on 20000 random cycles
              (u_lane0.u_multiply_i.high_product_held[10], u_lane0.u_multiply_i.high_product_held[11], ...)

The 256 in the partition are the products of the drive scaling (24), the basis generator's
``x|x|^2`` and ``x|x|^4`` terms with their magnitudes (75), the LMS updater (34) and the
multiply-accumulate array's partial sums (123). The 336 at the top are the fading multipliers of the
six carrier lanes, 28 in each of the twelve. Run E1 proves each of these units with the project's
equivalence check, ``make equivalence-units`` (the include ``tools/equivalence_units.mk``), in a
folder of its own.

Every unit is proved in two ways. First its RTL alone is synthesized with the team's synthesis script
and the level's clock, and the netlist is proved against the RTL. Then the unit's cells are cut out of
the placed netlist (``build/LEVEL/placed.v``) and the final netlist (``6_final.v`` in the flow's
results) of run S3, layout commit a417700, and each cut is proved against the same RTL. The cut runs from the nets of the unit's
ports to its registers. An input is the net of the register that drives it (``u_drive_scaling.scaled``
for the basis generator), and the clock and reset are the roots of their trees, followed up through
buffers and inverters. Scan is cut apart, so the check holds the scan enable low and leaves the scan
data from outside the unit free. Each register that the RTL check left to simulation is brought out to
an output of the cut and of the RTL, so that it is a compare point of its own. The RTL of the five
units is the same at a417700 and at the current commit.

Every proof uses the settings of the level proofs: registers are not paired one to one, and every
power-up of the netlist must act as one of the RTL. Each job has a budget of 600 s and 4 threads.

Results
=======

All 35 proofs are equivalent, and the checker accepted a certificate for each one. The whole run
took 1 min 42 s, most of it to read the flat netlists. The check times are those of the last of
several runs, which differed by a few tenths of a second.

.. list-table::
   :header-rows: 1

   * - Unit
     - Netlist compared
     - Cells
     - Compare points
     - Result
     - Check time
   * - ``amp_drive_scaling``
     - standalone synthesis of the current RTL
     - 1,426
     - 26
     - equivalent
     - 0.4 s
   * - ``u_drive_scaling``
     - S3 placed
     - 1,777
     - 26
     - equivalent
     - 0.3 s
   * - ``u_drive_scaling``
     - S3 final
     - 1,806
     - 26
     - equivalent
     - 0.4 s
   * - ``amp_basis_generator``
     - standalone synthesis of the current RTL
     - 3,388
     - 74
     - equivalent
     - 0.9 s
   * - ``u_basis_generator``
     - S3 placed
     - 3,837
     - 101
     - equivalent
     - 0.8 s
   * - ``u_basis_generator``
     - S3 final
     - 3,907
     - 101
     - equivalent
     - 0.9 s
   * - ``amp_lms_updater``
     - standalone synthesis of the current RTL
     - 3,502
     - 41
     - equivalent
     - 1.1 s
   * - ``u_lms_updater``
     - S3 placed
     - 3,637
     - 73
     - equivalent
     - 1.9 s
   * - ``u_lms_updater``
     - S3 final
     - 3,794
     - 73
     - equivalent
     - 1.5 s
   * - ``amp_mac_array``
     - standalone synthesis of the current RTL
     - 17,937
     - 80
     - equivalent
     - 6.8 s
   * - ``u_mac_array``
     - S3 placed and final
     - n/r
     - n/r
     - refused by the cut, see below
     - n/r
   * - ``fading_multiplier``
     - standalone synthesis of the current RTL
     - 867
     - 13
     - equivalent
     - 0.2 s
   * - ``u_lane0.u_multiply_i`` to ``u_lane5.u_multiply_q``
     - S3 placed, 12 cuts
     - 1,031 to 1,114
     - 45 each
     - equivalent, all 12
     - 0.2 to 0.3 s each
   * - ``u_lane0.u_multiply_i`` to ``u_lane5.u_multiply_q``
     - S3 final, 12 cuts
     - 1,062 to 1,180
     - 45 each
     - equivalent, all 12
     - 0.2 to 0.3 s each

A cut holds more cells than the standalone netlist because it carries the layout's repair buffers and
scan flops, and in the final netlist the clock tree and hold buffers too. Its compare points are the
unit's outputs and the brought-out registers (``magnitude_2`` and ``magnitude_4`` in the basis
generator, ``product_i``, ``product_q``, ``delta_i``, ``delta_q``, ``delta_valid`` and ``phase`` in
the updater, ``high_product_held`` and ``low_product_top`` in each fading multiplier). A cut's log
reads:

.. code-block:: text

   Port clk is net clk (root:CLK)
   Port reset_n is net _00185_ (root:RESET_B)
   Cut u_basis_generator.*: 166 flip-flops and clock gates, 3741 other cells, 1 scan enables, 13 scan data inputs

The multiply-accumulate array cannot be cut. Its coefficient registers load from the updater's write
port (``coefficient_index``, ``coefficient_write`` and ``coefficient_write_data``), which is
combinational in the RTL and has no net of its own in a flat netlist, and in the S3 layout its
operands ``taps`` come through the tap line's multiplexer. The cut stops with:

.. code-block:: text

   the fan-in of u_mac_array.* reaches 375 nets outside the unit that no -port names: ...;
   by source: u_register_block 1, u_lms_updater 36, u_ring_node 50, u_tap_line 288

The updater's own outputs are combinational as well, so its cut takes them off, and its registers are
compared where they are brought out. Its ``step_valid`` input, an AND of two registers of the reference
buffer, is taken at the data pin of ``sweep_valid``, the one register that reads it. Two boundary
registers are stored inverted, as the register record of synthesis lists (``drive_gain[12]`` and
``mu_shift[3]``), and the cut reads them through an inverter that it adds at its port.

Repeated on the release layout
==============================

The run was repeated on the placed and final netlists of commit cca4670, the layout that run M2
signed off, built from that commit in a folder of its own (its DEF is identical to M2's). All 35
proofs are equivalent again, in 1 min 41 s. The cuts hold 1,784 to 3,935 cells in the partition and
1,032 to 1,134 in each fading multiplier, with the same compare points as above. The partition's level
proof of that placed netlist against the current RTL (``make equivalence-amp_model``) is equivalent.

What the proofs leave out
=========================

- A standalone proof covers the unit as synthesis builds it alone. That netlist is not the layout's.
  It has no port delays, so paths from the ports are built for area, and the drive scaling, whose
  logic all starts at its ports, was built for area throughout.
- A cut proves the layout's cells between the port nets and the unit's registers. That those nets
  carry the unit's inputs (the upstream registers, the roots of the clock and reset trees, the pin of
  ``sweep_valid``) is taken from their names and structure, and is not proved here. The level proofs
  below cover the netlist as a whole, at its outputs and macro pins.
- The scan path is not proved, since the scan enable is held low. Glitches, the clock tree's timing
  and crossings are outside any of these proofs.
- The updater's combinational outputs and the logic that forms them (the coefficient clamp and the
  write multiplexer, the index arithmetic) are left out of its cut. So are the array's 123 partial
  sums, which only the standalone proof and the level proof reach.

The level proofs of the S3 final netlists were run as well, with ``make equivalence-LEVEL`` pointed at
``6_final.v`` and at the RTL of a417700. Both are equivalent, in 11.8 s for the partition (233 compare
points) and 2.7 s for the top (3,263). They compare only the outputs and the SRAM and partition pins,
with registers free, so they reach the array's partial sums through ``out_data`` but not one by one.
Against the current tap line, which registers the array's operands a cycle earlier, the same partition
proof ended without an answer after 219 s (exit 2), which counts as a failure. The S3 layout does not
match that RTL, so the partition must be laid out again before its level proof can pass.

Checks seen to fail
===================

One cell was changed in a copy of each netlist, and the proof of the unit behind it failed:

.. list-table::
   :header-rows: 1

   * - Change
     - Proof
     - Result
   * - ``_50307_`` ``sg13g2_xnor2_1`` to ``sg13g2_nand2_1``, at the data of ``magnitude_4[7]``
     - ``u_basis_generator``, final
     - not equivalent, at ``observed_magnitude_4[7]``, suspect ``_50307_``
   * - ``_42323_`` ``sg13g2_xnor2_1`` to ``sg13g2_xor2_1``, at the data of ``product_i[12]``
     - ``u_lms_updater``, placed
     - not equivalent, at ``observed_product_i[4]`` (bit 12)
   * - ``_26521_`` ``sg13g2_xnor2_1`` to ``sg13g2_xor2_1``, at the data of ``u_lane2.u_multiply_i.high_product_held[9]``
     - ``u_lane2.u_multiply_i`` and ``u_lane2.u_multiply_q``, final
     - not equivalent for ``u_multiply_i`` at ``observed_high_product_held[9]``, equivalent for
       ``u_multiply_q``

A wrong port map is refused by the cut itself. With ``component`` of ``u_lane0.u_multiply_i`` mapped
to ``captured[11:0]`` in place of ``captured[23:12]``, it stops because the fan-in reaches 12 registers
``u_lane0.captured[12]`` to ``[23]`` that no port names.
