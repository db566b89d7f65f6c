==================================================
IR estimate of the final report against sign-off
==================================================

The final report of run S3 (layout of commit a417700) estimated the partition's static drop at 7.89%
on VDD and 8.27% on VSS (94.7 and 99.3 mV at 746 mW, slow corner, 1.2 V). The sign-off of the same
build found 0.047% and 0.038% (0.56 and 0.46 mV at the workload's 29.84 mW, typical corner, with ideal
supplies on the 57 TopMetal1 pin shapes of each net). At the top the flow read 0.19% and 0.06%
against sign-off's 0.17% and 0.15%. The analysis was repeated on a copy of each level's routed
database, changing one input at a time, and the final report was then run again on that copy with the
hooks below.

Cause
=====

The feed points are not the cause. The partition's estimate already feeds each net at its 57
TopMetal1 pin shapes, where the top joins it. A source file that covers those shapes gives the same
7.89% and 8.27%, other bump settings change nothing, and a single source gives 33%. Both sides take
1.2 V. Two inputs differ.

- Activity. The default, 0.1 at the inputs and propagated through the multiplier array, gives
  613 mW of combinational power alone. The workload gives 29.84 mW in all.
- Resistances. The platform's wire settings, which every stage of the flow applies, are kept in the
  database's layers. The estimate therefore reads Metal1 at 1.367 ohm per square against the
  technology LEF's 0.135, Metal2 to Metal5 at 1.2 to 4.9 times the LEF, and every via at a tenth
  of it (2 ohms per Via1 cut against 20). Sign-off takes the LEF's values.

The grid has no gap. Every shape of both nets is connected, and the partition's worst drop is a
fortieth of its 2.0% share. VSS reads above VDD because of two Metal1 stretches of 48 um that are fed
from one end. VSS has no via stack east of x = 923.58 um, and its rails run on to the core edge at
971.52 um. Beside the SRAM the VDD rails begin at x = 446.88 um, 0.1 um past the edge of the VDD
strap centred at 444.78 um, so their first via stack is at 495.18 um. The east stretch holds the VSS worst point in
the corrected estimate (0.71 mV, against 0.48 mV for the worst interior point) and in sign-off
(``input1111`` at 966.3, 64.5 um). The stretches were left as they are, because closing them would
move the partition's TopMetal1 pins, which are the hand-off's.

Fix
===

``flow/ir_estimate.tcl`` runs before the final report (``PRE_FINAL_REPORT_TCL``) at both levels. It
gives every net an activity of 0.25, which is a data bit of random samples arriving one every two
cycles. It sets the LEF's resistances in the analysis corners only, since the same values written
into the database changed the extraction and the flow's setup slack (+0.203 to +0.175 ns). At the top
it counts each partition with its own 29.84 mW (``IR_PARTITION_POWER``), because the partition's
timing view carries no power. ``flow/ir_strap_ends.tcl`` runs after the final report at the top
(``POST_FINAL_REPORT_TCL``) and feeds each net at both ends of every TopMetal2 strap
(``IR_FEED_LAYER``), the 78 and 80 points of sign-off's sources. The flow's own estimate at the top
still feeds the straps along their whole length and stays in the log as the drop below TopMetal2.
With the hooks the final database, DEF and parasitics are the same as run S3's, byte for byte.

.. code-block:: text

   amp_model  IR estimate: activity 0.25, resistances of 14 layers from the technology LEF
              VDD  Total power 2.79e-02 W  Worstcase IR drop 4.02e-04 V  Percentage drop 0.03 %
              VSS  Total power 2.79e-02 W  Worstcase IR drop 7.09e-04 V  Percentage drop 0.06 %
   mimetite   IR estimate of VDD fed at 78 points on TopMetal2
              VDD  Total power 1.86e-01 W  Worstcase IR drop 3.11e-03 V  Percentage drop 0.26 %
              IR estimate of VSS fed at 80 points on TopMetal2
              VSS  Total power 1.86e-01 W  Worstcase IR drop 2.77e-03 V  Percentage drop 0.23 %

.. list-table::
   :header-rows: 1

   * - Level, figure
     - Power (mW)
     - VDD drop
     - VSS drop
   * - ``amp_model``, flow before
     - 746
     - 94.7 mV (7.89%)
     - 99.3 mV (8.27%)
   * - ``amp_model``, flow with the LEF's resistances alone
     - 746
     - 40.8 mV (3.40%)
     - 42.7 mV (3.56%)
   * - ``amp_model``, flow with activity 0.25 alone
     - 27.9
     - 2.12 mV (0.18%)
     - 2.54 mV (0.21%)
   * - ``amp_model``, flow after
     - 27.9
     - 0.40 mV (0.034%)
     - 0.71 mV (0.059%)
   * - ``amp_model``, sign-off S3
     - 29.84
     - 0.56 mV (0.047%)
     - 0.46 mV (0.038%)
   * - ``mimetite``, flow before (partitions without power)
     - 34.7
     - 2.22 mV (0.19%)
     - 0.78 mV (0.06%)
   * - ``mimetite``, flow after, fed along the straps
     - 186
     - 0.34 mV (0.03%)
     - 0.36 mV (0.03%)
   * - ``mimetite``, flow after, fed at the strap ends
     - 186
     - 3.11 mV (0.26%)
     - 2.77 mV (0.23%)
   * - ``mimetite``, sign-off S3
     - 206.7
     - 2.07 mV (0.17%)
     - 1.83 mV (0.15%)

The partition's figures now lie within a factor of 1.5 of sign-off's. VDD differs by the spread of
the activity (uniform against the workload's), and VSS at the east stretch, where both place their
worst point. The top reads 1.5 times sign-off's figure at 10% less power. The rest lies in the
solvers. OpenROAD's analyze_power_grid, run on the DEF with the same activity, resistances and feed
points, gives 0.44 and 0.44 mV for the partition (30.0 mW) and 2.00 and 1.77 mV for the top (191 mW).
Hand estimates from the LEF's sheet resistances agree with the flow's figures. A TopMetal2 strap (8
um wide, 3,038 um long) that carries 4.0 mA evenly and is fed at both ends drops 2.7 mV at its middle.
The 33 uA of the cells on the VSS rail at y = 79.38 um east of the last via stack drop 0.24 mV along
it, which the flow reads as 0.24 mV and OpenROAD as 0.04 mV.

Not checked
===========

The flow's estimate takes a uniform activity, not the workload's own, and the slow corner's cells,
which give 27.9 mW where the workload gives 29.84 mW at the typical corner. Only the final report was
run with the hooks, on copies of run S3's databases with the hook variables on the command line. The
levels' settings do not name the hooks yet, and no level was rebuilt. Dynamic drop, glitch power and
current density were not looked at again, and the two one-sided stretches were not closed.
