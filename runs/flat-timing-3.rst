=========================================
H1: flat timing that judges its figures
=========================================

Flat timing across both levels is one of the project's own checks of ``make signoff``, and it could
fail only on a budget share. Each mode and corner session wrote its worst slacks, its worst paths and
its slew, capacitance and fanout violators, and then exited 0 whatever they showed. The budget table
read the ``func`` sessions at the slow and fast corners alone, printed the flat setup and hold slack
columns without judging them, and reconciled the mode ``shift`` budgets nowhere.

The fix, in ``flow/flat_timing.tcl`` and the ``flat-timing`` rule of the Makefile:

* Each session fails on a negative worst setup or hold slack, on a check with no timed path (the
  timer's infinite slack), and on any max slew, capacitance or fanout violator of the flat design.
  It writes its verdict to ``verdict.txt`` and prints each miss. No exception is taken.
* The table reconciles both modes, each from its own sessions at the slow and fast corners and from
  the partition's constraints of that mode, and fails if a row of either mode is missed or untimed,
  or if the two corners of a mode list different ports. ``constraints/amp_model/shift.sdc`` now
  holds its port budgets as a table, as the functional constraints do.
* ``make flat-timing`` runs every session and the table, prints how many of the seven steps failed,
  and fails if any did, so that one failing session does not hide the others.

Where it ran
============

Main's top has no routed layout: its global route ends 3 tracks over the derated capacity, and the
flow stops before detailed routing (run V2). Flat timing was therefore run on a scratch build kept out
of the tree: main's partition, built again from its sources, whose hand-off views are
byte-identical to the committed ones of run V2, and main's top, routed with the detailed route stage's congestion limit
raised from 0 to 5 tracks. The detailed router ended with 0 violations. This is not a layout that main
builds, and the figures below stand for main's design only until main's top routes within the limit.

First pass: two faults in the shift budgets
===========================================

The first pass with the new table met every session and every ``func`` row, and missed 4 of 48
``shift`` rows:

::

    Budget missed in mode shift: scan_in at u_amp0
    ...
    flat timing: 1 of 7 steps failed

* ``scan_in`` reached the partitions 20.673 to 20.774 ns after the mean clock, against the 20 ns that
  the partition's constraints assumed. The top drives each partition scan input either from a lockup
  latch, which opens at the falling edge, 20 ns into the cycle, or from its own ``scan_in`` pin,
  whose tester budget is 20 ns, so no top could meet 20 ns. The partition's constraint understated
  the arrival by up to 0.8 ns, while its own path needs 0.77 ns at most. The budget is now 30 ns
  outside and 9.77 ns inside (specification, section Partition port budgets), which tightens the
  partition's constraint. The partition's sign-off with the release bars passed on it (SIGNOFF PASS,
  31 checks, setup +0.300 ns, hold +0.135 ns, as in run V2).
* ``scan_out`` showed top shares of -18.897 to -19.087 ns. The lockup latch that captures it opens
  at the falling edge, and the timer reports its capture from that edge, so the share was counted 20
  ns short. The latch may borrow up to the rising edge that closes it, so its capture now counts from
  that edge, as a flop's does (1.103 ns at most). A latch check that opens on any other edge stops
  the session.

Second pass
===========

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Slew, capacitance, fanout violators
     - Verdict
   * - func, slow
     - +0.299
     - +0.303
     - 0, 0, 0
     - met
   * - func, typical
     - +2.208
     - +0.221
     - 0, 0, 0
     - met
   * - func, fast
     - +2.544
     - +0.115
     - 0, 0, 0
     - met
   * - shift, slow
     - +1.167
     - +0.303
     - 0, 0, 0
     - met
   * - shift, typical
     - +3.610
     - +0.221
     - 0, 0, 0
     - met
   * - shift, fast
     - +5.004
     - +0.115
     - 0, 0, 0
     - met

The worst setup path in mode ``func`` is inside ``u_amp2``, from the tap line into the array's
first stage, which is the partition's own sign-off figure. The worst hold path is the top's, from
``u_lane3.sample[22]`` into its delay-line SRAM. In mode ``shift`` the worst setup path runs from
``rst_n`` into ``u_amp3`` under its 7.518 ns bound.

All 40 ``func`` rows and all 48 ``shift`` rows are met. The largest shares against their budgets are
1.624 of 3.6 ns (top, ``out_valid`` at ``u_amp3``) and 1.567 of 3.688 ns (partition, ``in_data``)
in mode ``func``, and 20.774 of 30 ns (top, ``scan_in`` at ``u_amp3``) and 2.986 of 19.77 ns
(partition, ``ring_in_data`` at ``u_amp0``) in mode ``shift``. The earliest arrival at a pin is 0.088
ns after the mean clock (``scan_in`` at ``u_amp0``, from the top's ``scan_in`` pin with its minimum
input delay of zero). ``make flat-timing`` exited 0 and took 3 minutes 42 seconds.

Each judgement on a bad input
=============================

Each new judgement was run once on a bad input, in scratch folders outside the tree. Sessions were
mode ``func`` on the scratch build above, with an edited copy of the top's functional constraints.
Table steps read edited copies of the second pass's ``ports.csv`` files.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What was printed
     - Exit
   * - clock period 7.1 ns in place of 7.518, slow corner
     - ``missed, worst setup slack -0.119 ns``
     - 1
   * - hold uncertainty 0.40 ns in place of 0.05, fast corner
     - ``missed, worst hold slack -0.235 ns``
     - 1
   * - fanout limit 4 in place of 8
     - ``missed, 18214 max fanout violators (electrical.txt)``
     - 1
   * - max transition 0.25 ns on the design
     - ``missed, 89684 max slew violators (electrical.txt)``
     - 1
   * - max capacitance 0.02 pF on the design
     - ``missed, 32664 max capacitance violators (electrical.txt)``
     - 1
   * - constraints with no clock
     - ``missed, no setup path was timed`` and ``no hold path was timed``
     - 1
   * - table: ``scan_out`` budget at ``u_amp2`` lowered to 0.5 ns in mode ``shift``
     - ``Budget missed in mode shift: scan_out at u_amp2``
     - 1
   * - table: no early path for ``ring_in_valid`` at ``u_amp1`` in mode ``shift``
     - ``Budget untimed in mode shift: ring_in_valid at u_amp1``
     - 1
   * - table: earliest arrival -0.010 ns for ``in_valid`` at ``u_amp3`` in mode ``shift``
     - ``Budget missed in mode shift: in_valid at u_amp3``
     - 1
   * - table: the ``shift_fast`` session missing
     - ``couldn't open ".../shift_fast/ports.csv"``
     - 1

The same table steps on the unedited copies exited 0. The make rule's count was seen on the first
pass above, whose failed table step made ``make flat-timing`` fail after all six sessions had run.

With fill
=========

Run J1 found that the offset between the levels' clocks with the fill's parasitics, which the
specification asks to check again with fill, was written by no target. ``make flat-timing-fill`` now
runs the clock report's flat sessions on the fill's parasitics after flat timing, with the report's
own tolerance of 0.05 ns. On the scratch build, with the fill parasitics of run J1 (the fill stage's
own extraction with the fill tied to ground, a bound), against flat timing on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - ``clk`` offset, top's boundary registers less the partitions' registers, slow (ns)
     - -0.042
     - -0.048
   * - ``clk`` offset, fast (ns)
     - +0.013
     - +0.011
   * - ``ring_clk`` offset, slow and fast (ns)
     - -0.025, -0.013
     - -0.018, -0.011
   * - flat setup WNS, ``func`` and ``shift``, slow (ns)
     - +0.299, +1.167
     - +0.181, +0.954
   * - flat hold WNS, fast (ns)
     - +0.115
     - +0.130

``make flat-timing-fill`` met its four sessions and 88 of 88 budget rows, and both clock report
sessions passed, in 55 seconds. The ``clk`` offset at the slow corner stands 2 ps inside its
tolerance with fill. With the tolerance lowered to 0.045 ns in a scratch copy of the clock report,
the session with fill failed (``FAIL clk: the top's 300 boundary registers arrive -0.048 ns after the
partitions' registers, within 0.045 ns``, ``clock report: 1 of 2 sessions failed``) and the one
without fill passed.

Not run
=======

* Flat timing on a layout that main builds, since main's top does not route within the limit. Flat
  timing stands in ``signoff/pending`` for that reason.
* A latch check that opens on a rising edge, which stops the session by design. The design has none,
  so that branch was not run.
