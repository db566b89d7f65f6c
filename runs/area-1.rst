==============================================
A1: area by unit of both levels at synthesis
==============================================

Run A1 measured where the standard-cell area of Release 1.3 lies, as the reference for the area
recovery of Release 2.0. It ran ``make area-units area-trials`` at commit 679a106, whose RTL, patch
and constraints are those of 152aa02, from an empty ``build/area/`` and a freshly patched copy of the
sources for the top with clip flags. Three syntheses ran at a time with one thread each, and the
whole run took 14 min 51 s, 12 min of it for the trials. The specification, section Area by unit,
gives the method and the summary tables.

The level synthesized whole reproduces each level's own synthesis: 31,310 cells for the partition,
as in the committed sign-off record (``runs/signoff.csv``), and 17,408 and 17,449 cells for the top
without and with the clip flags, as in runs M6 and M8.

Tables
======

These are the tables of the script (``build/area/amp_model.txt`` and
``build/area/mimetite_clip_flag.txt``), with the columns of totals, register area and operand
widths left out. Areas are in um2, ``regs`` and ``mult.`` count the registers and products of one
instance, and ``slack`` is the worst slack of the synthesis estimate. A wrapper with no timed path
has no slack.

.. code-block:: text

   amp_model
   unit                                             inst.  cells  area each  area total  regs  mult.   share  slack (ns)
   amp_mac_array                                        1  18362   195931.2    195931.2   506     18   51.2%      +0.130
   amp_basis_generator                                  1   3383    39443.2     39443.2   166      7   10.3%      +0.083
   amp_lms_updater                                      1   3504    38756.3     38756.3   146      4   10.1%      +0.030
   amp_tap_line                                         1   1080    35496.9     35496.9   650      0    9.3%      +3.283
   ring_node                                            1    975    18150.1     18150.1   241      0    4.7%      +3.615
   amp_reference_buffer                                 1    836    15922.8     15922.8   197      0    4.2%      +3.198
   amp_drive_scaling                                    1   1517    15694.4     15694.4    26      2    4.1%      +0.073
   amp_output_stage                                     1    103     4929.7      4929.7    99      0    1.3%      +5.884
   amp_alignment_line                                   1    176     3293.0      3293.0    42      0    0.9%      +1.675
   amp_slot_scheduler                                   1    107     3163.7      3163.7    54      0    0.8%      +4.726
   amp_register_block                                   1    138     2436.0      2436.0    29      0    0.6%      +3.912
   amp_run_counter                                      1     69      979.7       979.7     9      0    0.3%      +2.887
   reset_synchronizer                                   2      4      123.4       246.8     2      0    0.1%      +5.808
   ring_request (in ring_node)                          1    378     6785.4      6785.4    89      0    1.8%     +36.211
   ring_bus_bridge (in ring_node)                       1    244     5860.6      5860.6    86      0    1.5%      +3.935
   clock_gate (in 7 units)                             15      1       30.8       462.7     0      0    0.1%
   synchronizer (in ring_bus_bridge, ring_request)      3      2       98.0       293.9     2      0    0.1%
   ram_1p_256x32 (in amp_alignment_line)                1      4       32.7        32.7     0      0    0.0%      +1.106
   own logic, units as black boxes                                                 36.3            0    0.0%
   sum of the units and own logic                                              374480.0           31   97.8%
   level synthesized whole                                                     383023.0           31  100.0%      +0.078
   difference, whole less sum                                                   +8543.0                +2.3%

.. code-block:: text

   mimetite_clip_flag
   unit                                             inst.  cells  area each  area total  regs  mult.   share  slack (ns)
   carrier_lane                                         6   2145    28429.0    170573.8   205      4   62.0%      +0.016
   fading_table                                         3    604    11676.9     35030.8   158      0   12.7%      +1.606
   ring_node                                            1    975    18150.1     18150.1   241      0    6.6%      +3.615
   partition_hub                                        1    330    15222.8     15222.8   300      0    5.5%      +5.782
   port_combiner                                        2    443     6790.9     13581.8    60      0    4.9%      +1.822
   mimetite_registers                                   1    556    12888.6     12888.6   186      0    4.7%      +2.596
   port_outputs                                         1    108     5058.5      5058.5   100      0    1.8%      +5.883
   reference_inputs                                     1    100     4898.9      4898.9   100      0    1.8%
   scan_lockup                                         20      2       36.3       725.8     0      0    0.3%
   carrier_ingest                                       1     14      602.4       602.4    12      0    0.2%      +6.189
   ring_tail                                            1     28      591.2       591.2     9      0    0.2%     +38.437
   reset_synchronizer                                   2      4      123.4       246.8     2      0    0.1%      +5.808
   fading_multiplier (in carrier_lane)                 12    879    10320.7    123848.2    46      2   45.0%      +0.075
   ring_request (in ring_node)                          1    378     6785.4      6785.4    89      0    2.5%     +36.211
   ring_bus_bridge (in ring_node)                       1    244     5860.6      5860.6    86      0    2.1%      +3.935
   clock_gate (in 5 units)                             49      1       30.8      1511.4     0      0    0.5%
   synchronizer (in ring_bus_bridge, ring_request)      3      2       98.0       293.9     2      0    0.1%
   ram_1p_256x64 (in fading_table)                      3      4       32.7        98.0     0      0    0.0%      +1.080
   ram_2p_256x32 (in carrier_lane)                      6      2       14.5        87.1     0      0    0.0%
   own logic, units as black boxes                                                 36.3            0    0.0%      +0.493
   sum of the units and own logic                                              277607.7           24  100.9%
   level synthesized whole                                                     275046.5           24  100.0%      -0.133
   difference, whole less sum                                                   -2561.1                -0.9%
   amp_model whole, times 4                             4  31310   383023.0   1532092.0  2169     31  557.0%      +0.078
   block, level and partitions                                                1807138.5

The table of the top without the patch (``build/area/mimetite.txt``) differs only in
``mimetite_registers`` (537 cells, 12,538.3 um2, 182 registers, slack +3.803 ns), ``port_combiner``
(440 cells, 6,789.1 um2 each, slack +1.619 ns) and the whole (17,408 cells, 274,354.0 um2, slack
-0.155 ns).

Settings trials
===============

The partition whole and ``amp_mac_array`` alone were built again with each setting of synthesis that
might save area, and the rest of the team's script as it stands (``make area-trials``, settings in
``tools/area_units.mk``). The synthesis tool has no setting that chooses the form of a product or an
adder: the clock and the library choose it, and its rebuild of arithmetic acts only on adders and
products that the RTL writes out in gates, which this RTL does not.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition cells
     - Partition area (um2)
     - Slack (ns)
     - Array cells
     - Array area (um2)
     - Slack (ns)
     - CPU, partition (s)
   * - default, as the level is built
     - 31,310
     - 383,023
     - +0.078
     - 18,362
     - 195,931
     - +0.130
     - 16
   * - effort 3 of 4 (``effort_high``)
     - 30,609
     - 378,876 (-1.08%)
     - +0.004
     - 17,728
     - 191,821 (-2.10%)
     - +0.052
     - 118
   * - effort 4 of 4 (``effort_max``)
     - 30,199
     - 378,663 (-1.14%)
     - +0.002
     - 17,475
     - 191,770 (-2.12%)
     - +0.041
     - 606
   * - area goal (``goal_area``)
     - 31,194
     - 382,664 (-0.09%)
     - +0.053
     - 18,225
     - 195,686 (-0.13%)
     - +0.112
     - 35
   * - area goal at effort 3 (``goal_area_high``)
     - 30,431
     - 379,024 (-1.04%)
     - +0.008
     - 17,736
     - 191,695 (-2.16%)
     - +0.023
     - 131
   * - four builds from other seeds at effort 3 (``tries_high``)
     - 30,609
     - 378,876 (-1.08%)
     - +0.004
     - 17,728
     - 191,821 (-2.10%)
     - +0.052
     - 471
   * - more word-level rewrites (``more_forms``)
     - 31,310
     - 383,023 (0%)
     - +0.078
     - 18,362
     - 195,931 (0%)
     - +0.130
     - 17
   * - hand-written adders and products rebuilt (``rebuild_arithmetic``)
     - 31,310
     - 383,023 (0%)
     - +0.078
     - 18,362
     - 195,931 (0%)
     - +0.130
     - 15
   * - registers free to go or join (``free_registers``)
     - 31,322
     - 383,558 (+0.14%)
     - +0.067
     - 18,188
     - 194,728 (-0.61%)
     - +0.013
     - 16

Higher effort is the only setting that pays: 4,147 um2 (1.08%) in the partition, 16,589 um2 in the
four placements, or 0.9% of the block's standard-cell area, for seven times the CPU time. The array
alone gains 2.1%, so about 4,100 of the 4,147 um2 are likely the array's. Effort 4 and the four seeds
add nothing worth their time, since the seed of the default build rated best, and the area goal
alone is within the noise. The more word-level rewrites and the rebuild of arithmetic give the same
netlist byte for byte. Freeing the registers gives 2,177 instead of 2,169 registers in the partition
and a slightly larger netlist, so keeping every register, which sign-off needs, costs this RTL no
area. Higher effort spends the estimated slack down to +0.004 ns, and the manual of the synthesis
tool advises judging such a gain by layout, so it has not been taken into the level's settings.

The settings can recover about one percent. The area lies in the array's 18 products and their
sums, and at the top in the fading multipliers, so Release 2.0 has to win it in the RTL.

What was not checked
====================

- The unit figures depend on the port delays that a unit alone is given. Before run A1, a trial of
  the array alone with the delay on every port, the test controls and the reset included, gave
  191,705 um2 at 0 ns, 195,055 um2 at 0.5 ns and 209,535 um2 at 1.5 ns, so a unit's figure moves by
  several percent with that choice. The 0.5 ns of run A1 is a judgment, not a measurement.
- How the difference between a level whole and the sum of its units splits among the units is not
  known, since the flat netlist names no unit on its gates.
- All figures are synthesis figures at the slow corner. Placement adds scan flops, buffers, clock
  trees and spare cells (the partition had 456,149 um2 of cells after routing in run M6), and none
  of the trials went through layout.
- The products that the synthesis report folds into a sum as further products are given the width of
  the listed ones (two of each six in the array's real and imaginary sums). The widths and counts
  were checked against the RTL, where the three squares of the basis generator count as products.
- The trials covered the partition and its array, not the top.
