=========================================
M2: release 1.0 from a clean checkout
=========================================

Run M2 ran ``make signoff RELEASE_RUN=M2`` in a fresh clone of commit 0e6e44d with an empty
``build/``, at 8 threads, in 25 minutes. It synthesized both levels, built them through routing, GDS,
the partition's views, the layout pictures and the top's LEF and Liberty views, ran ``signoff run``
with the release bars on ``amp_model`` and then on ``mimetite``, then the project's own checks, flat
timing, the hand-off with its read-back, the worst-path records and the clock report. Every step
passed, and make ended with exit 0.

.. code-block:: text

   SIGNOFF PASS amp_model: 30 passed; not applicable: lock, frozen, levels, faults     (release)
   SIGNOFF PASS mimetite: 31 passed; not applicable: lock, frozen, faults             (release)
     rebuilt 4 of 4 (each level), record 16 of 16 and 21 of 21 within 2%, goals 1 of 1 and 4 of 4
     drc 304 s and 436 s, lvs 222 s and 419 s, 0 violations
   PASS: current density within the DC limits on every layer                          (both levels)
   PASS: top layout, 7 checks
   SCAN SHIFT CHECK PASS: amp_model, mimetite                                           (final netlists)
   LMS LATENCY PASS
   FOUR-STATE CHECK PASS
   Budget table written: build/flat/budgets.rst, 40 ports, 0 not met
   PASS: 33 checks, 208 port arcs of amp_model timed and met                            (each corner)
   PASS: 33 checks, 764 port arcs of mimetite timed and met                             (each corner)
   PASS: 4 placements of amp_model in mimetite, each as its own GDS
   clock report: 38 PASS, 0 FAIL

The lock check is not applicable in a clone outside the project's home, as in run M1. The final DEFs
of both levels are identical to those of the trial build of the same layout (run T3), and the
committed LEF and Liberty views equal the rebuilt ones.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (a417700)
     - M2 (0e6e44d)
   * - partition setup, func, slow corner
     - +0.071 ns
     - +0.409 ns
   * - partition hold, fast corner
     - +0.126 ns
     - +0.129 ns
   * - top setup, func, slow corner
     - +0.749 ns
     - +0.707 ns
   * - top hold, fast corner
     - +0.120 ns
     - +0.109 ns
   * - flat setup, func, slow corner
     - +0.071 ns
     - +0.408 ns
   * - flat hold, func, fast corner
     - +0.069 ns
     - +0.044 ns
   * - flat setup, shift, slow corner
     - +1.085 ns
     - +0.864 ns
   * - power at the workload, top with partitions
     - 206.7 mW
     - 206.8 mW
   * - static IR drop, partition and top
     - 0.05% and 0.17%
     - 0.04% and 0.17%
   * - logic cells over both levels
     - 142,227
     - 139,435
   * - partition cell area
     - 449,899 um2
     - 443,205 um2
   * - partition clock skew at the registers, slow corner
     - 0.237 ns
     - 0.081 ns
   * - worst current density, Metal1
     - 0.17 of the limit
     - 0.13 of the limit

Flat timing, worst slack in ns (setup / hold):

.. code-block:: text

   func   slow +0.408 / +0.179   typ +2.086 / +0.099   fast +2.651 / +0.044
   shift  slow +0.864 / +0.179   typ +3.422 / +0.099   fast +4.884 / +0.044

The worst flat hold path is the carrier input register ``u_lane0.sample[13]`` at the fast corner,
+0.044 ns, where the top's own sign-off gives its ports +0.144 ns. Flat timing reads its own
extraction of both levels and the real clock arrivals of both. Why it reads 0.10 ns less on this path
than the top's sign-off was not examined; run F2 showed a gap of 0.05 ns on the same kind of path. The five worst paths of every level, mode and
corner, and of flat timing, are in the path record of this run, and the clock figures in its clock
report. The hand-off manifest of the run, which ``make handoff`` wrote with the size and checksum of
every view of both levels, is kept beside this record as ``handoff-manifest-M2.txt``.

What failed first
=================

The first attempt, on commit cca4670, stopped at its first sign-off run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` had passed ``--release --record`` together. The release bars compare the run's
figures with the committed record, so the record is now written by ``make record`` in runs of its own
and committed before a release. The partition is recorded in a whole run, because the top's power
takes the partition's from the partition's last whole run. A top record taken after only a partial
partition run read 86.4 mW, the top's own logic and SRAMs without the partitions.

What was not checked
====================

The sign-off's DRC left the density rules out, and neither level has fill. The top's DRC and LVS took
the partitions and the SRAMs as black boxes. The RTL check still rests 263 of 6,719 compare points in
the partition and 336 of 11,362 at the top on random cycles; run E1 covers the multiplier units
outside it. The hand-off's Liberty models cover mode ``func`` only.
