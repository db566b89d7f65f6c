=================================================
A2: arithmetic forms of the array and the updater
=================================================

Run A2 tried the arithmetic forms that could make the partition smaller without a change of
schedule. Each form was synthesized alone as its own top, with the level's libraries, barred cells and
technology LEF, and a constraint file that holds only the ``clk`` clock at 7.518 ns with 0.23 ns of
uncertainty and every other port at zero delay. The figures of one unit therefore differ from run
A1's, which gives unit ports 0.5 ns, and only the pairs below compare. The whole partition ran
with its own functional constraints, as in layout. The sources were those of 152aa02 with one file
changed at a time, and no change was kept.

.. list-table::
   :header-rows: 1

   * - Unit and form
     - Cells
     - Registers
     - Area (um2)
     - Slack (ns)
   * - ``amp_mac_array`` as released
     - 18,055
     - 500
     - 191,264
     - +0.13
   * - the same at high effort
     - 17,558
     - 500
     - 188,460
     - +0.06
   * - the same at twice and four times the period
     - 17,759, 17,758
     - 500
     - 189,713, 189,448
     - met
   * - sum on the basis side, coefficients stored as ``i`` and ``q``
     - 18,579
     - 398
     - 191,225
     - +0.07
   * - ``amp_lms_updater`` as released
     - 3,536
     - 162
     - 39,756
     - met
   * - three real products sharing ``phi_i (e_i + e_q)``
     - 3,307
     - 176
     - 38,659
     - +0.06
   * - ``amp_model`` as released
     - 31,311
     - 2,169
     - 432,511
     - +0.08
   * - without the tap line's operand register
     - 32,170
     - 2,025
     - 439,346
     - +0.01

The array's area hardly moves with its clock: at four times the period it is 1% smaller. Its size is
its arithmetic, 18 real products and their sum trees, and not the speed of its adders. The
basis-side form saves 102 registers, which the scan swap would make about 6,500 um2, but its
combinational logic grows by about 5,000 um2, so the net is some 1,500 um2 (0.4% of the partition)
for less slack. The updater's three-product form saves one multiplier of four, but its pre-adders and
the wider shared product take most of that back. Removing the tap line's operand register puts a
select in front of every multiplier, and synthesis then spends 6,800 um2 more on faster multipliers
than the 144 registers save.

The synthesis settings were tried on the whole partition in run A1 (``runs/area-1.rst``). High effort
was also taken through placement at the outline of Release 2.0 (run U1, ``runs/outline-1.rst``).

Not run: none of these forms went through layout, and the three-product updater and the basis-side
array were not simulated, as neither was kept.
