===============================================
X1: four-state simulation of the final netlists
===============================================

Run X1 ran the project's four-state benches on the final netlists of run O2, which are byte for
byte those of release run M6, with the kit's cell models and no timing. The project's four-state
test runs on the RTL and passes. On the netlists both levels had shown ``scan_out`` unknown after
reset since run M2, with no cause found.

The benches hold every input unknown until the resets, release them with the valids low, and check
at every edge of each clock that no output is unknown. By default the data inputs stay unknown
when idle. ``tools/four_state.sh --known-data`` holds them at zero instead, and ``make
four-state-netlist`` runs both levels' netlists so.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Data inputs when idle
     - Result
     - Outputs that were unknown
   * - ``amp_model``
     - RTL
     - unknown, zero
     - pass, pass
     - none
   * - ``mimetite``
     - RTL
     - unknown, zero
     - pass, pass
     - none
   * - ``amp_model``
     - netlist
     - unknown
     - fail, 783 problems
     - ``scan_out[2]`` and ``scan_out[3]``, from 261.371 ns to the end
   * - ``amp_model``
     - netlist
     - zero
     - pass
     - none
   * - ``mimetite``
     - netlist
     - unknown
     - fail, 684 problems
     - ``scan_out[6]``, from 291.443 to 2858.840 ns
   * - ``mimetite``
     - netlist
     - zero
     - fail, 684 problems
     - ``scan_out[6]``, from 291.443 to 2858.840 ns

The benches report the first 20 problems. Copies of them with the limit lifted, run again for the
three failing cases, listed every problem, and each one was a ``scan_out`` bit. ``out_data``, ``out_valid`` and
the ring outputs were known at every edge in every run.

Cause
=====

In mode ``func`` a scan output shows the last flop of its chain, and the chains are stitched by
location during layout. The RTL has no such chains, so its ``scan_out`` never shows these flops,
and its four-state run cannot see them.

In the partition, chains 2 and 3 end on ``u_reference_buffer.reference[18]`` and ``[17]``. The
reference boundary register loads ``ref_data`` at every edge, so it holds whatever the bench drives.
With the data inputs at zero the partition's netlist passes, so no register of the partition is left
unknown by its reset.

At the top, chain 6 ends on ``u_north.sample[15]``, the sample register of the combiner of ports 0
and 2. Its value comes from the delay lines. The SRAM's read port is enabled only for a carrier
beat, so until a lane's first read its output stays unknown in the model. The capture register at
the SRAM pins loads that output at every edge, and the zero fill flag clears the product only for a
read of an unwritten word, so the fading multiplier and the combiner carry an unknown sample with
its valid low until the first carrier beat. The RTL holds the same unknown. A probe of the RTL run
read ``u_north.sample``, ``u_north.sum_i``, ``u_lane0.u_multiply_i.faded`` and ``u_lane0.captured``
unknown at 300, 1,300 and 2,300 ns, with ``u_lane0.u_multiply_i.clear_held`` low. The last unknown
``scan_out[6]`` was at 2858.840 ns, after the first carrier pair (sent by 2820.250 ns) had passed
the delay line. The probe was a scratch addition to the bench and is not kept.

Neither case comes from the resets. Both registers load data at every edge, and the unknown values
travel with their valid low, so no partition, output port or register write takes them in these
runs. The
specification's section Delay lines said that no unknown value reaches the combiners. That holds
for beats, and the section now says that between beats, before a lane's first read, the combiners'
registers can hold one.

Not changed
===========

- A chip-level four-state simulation will see ``scan_out[6]`` unknown after reset in mode ``func``
  until the first carrier beat, and each partition's ``scan_out[2]`` and ``[3]`` unknown whenever
  ``ref_data`` is. Ending those chains on registers with a reset, or enabling the SRAM's read port
  at reset, would change the layout or the RTL of Release 1.1, and neither was done.
- ``make four-state-netlist`` fails on the top for this reason. It stays in as a listed miss and is
  not part of ``make signoff``, whose four-state test runs on the RTL.
- The netlist runs hold the spare flops in reset with their clocks tied low. Their outputs drive
  nothing, so the benches do not see them.
