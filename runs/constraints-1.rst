======================================================
C1: scan port limits and the exceptions of both levels
======================================================

Run C1 bounds the transition and the capacitance of every scan and test port of ``amp_model`` and
``mimetite`` in mode ``shift``, and reads every timing exception of both levels in both modes against
the specification once more. The constraints are those of commit 6aab686 with the changes below, not
yet committed. Only comments changed in the functional files, which synthesis and layout read, and the
new limits stand in the shift files, which only sign-off and flat timing read. The layouts are those
of run S3 (commit a417700), timed afresh by the sign-off command with 4 threads::

   signoff run signoff/amp_model.toml --only sdc,constrained,exceptions,electrical,slack -j 4
   signoff run signoff/mimetite.toml --only sdc,constrained,exceptions,electrical,slack -j 4 \
     -D views=build/amp_model/views

Both levels passed every check of the subset, with the figures of run S3.

.. code-block:: text

   PASS  electrical   19 of 19 items passed     (both levels)
   PASS  slack        39 of 39 (amp_model), 45 of 45 (mimetite)
   PASS  constrained  19 of 19    PASS  sdc  21 of 21    PASS  exceptions  3 of 3
   amp_model: setup_slack_ns=0.071319 hold_slack_ns=0.12578 exceptions=16 excepted_endpoints=4266
   mimetite:  setup_slack_ns=0.74889  hold_slack_ns=0.1198  exceptions=16 excepted_endpoints=5784

``signoff run --early`` on the placed DEF of run S3 also passed at both levels (sdc, constrained,
exceptions).


Scan port limits
================

A partition's ``scan_out`` reaches a lockup latch of the top (``scan_lockup``, an ``sg13g2_dllrq_1``),
and its ``scan_in`` pins are driven by such a latch or by the top's buffers behind ``scan_in``. The
top's scan ports face the tester. The specification gives the tester only the shift rate (25 MHz,
with 20 ns outside every port in mode ``shift``) and a stand-in driver and load for every port
(``sg13g2_buf_4``, 20 fF). That rate leaves room for edges far slower than the kit has tables for, so
the tables' range binds. Every table of the kit's cells ends at an input transition of 2.5074 ns, at
every corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Limit
     - Source of the figure
   * - ``amp_model``
     - ``scan_out[4:0]``
     - transition 2.5074 ns
     - last transition index of the latch's D setup and hold tables (slow corner, the same at typical
       and fast)
   * - ``amp_model``
     - ``scan_out[4:0]``
     - load 20 fF, as before
     - covers the latch's D pin: 2.11 fF (rise) at the slow corner, 2.43 fF at the fast one
   * - ``amp_model``
     - ``scan_in[4:0]``
     - transition 2.5074 ns
     - the kit's table range; the latch's Q gives 1.88 ns at most, at its 0.3 pF limit
   * - ``amp_model``
     - ``scan_in[4:0]``
     - capacitance 0.15 pF
     - half of the 0.3 pF ``max_capacitance`` of the latch's Q (every corner), the other half left to
       the top's wire
   * - ``amp_model``
     - ``scan_en``, ``test_mode``
     - transition 2.5074 ns
     - the kit's table range, for the top's buffers that drive them
   * - ``mimetite``
     - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``, ``test_mode``
     - transition 2.5074 ns
     - the kit's table range, since the shift rate sets no tighter edge
   * - ``mimetite``
     - ``scan_in[8:0]``
     - capacitance 1.2 pF
     - ``max_capacitance`` of ``sg13g2_buf_4``, the tester's stand-in driver (every corner)
   * - ``mimetite``
     - ``scan_out[8:0]``
     - load 20 fF, as before
     - the specification's output load

The timer checks a port's capacitance limit only where the port drives the net, so the outputs are
bounded by their load instead. It skips the capacitance of a pin that case analysis holds constant,
so the loads of ``scan_en`` and ``test_mode`` stay unchecked in both modes. Their transition is
checked.

The worst figures of the S3 layouts against these limits, from this run's reports:

.. list-table::
   :header-rows: 1

   * - Level
     - Port
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``amp_model``
     - ``scan_out[0]`` transition
     - 0.158 ns
     - 0.101 ns
     - 0.064 ns
     - 2.5074 ns
   * - ``amp_model``
     - ``scan_in[3]`` capacitance
     - 35.3 fF
     - 31.7 fF
     - 28.2 fF
     - 150 fF
   * - ``mimetite``
     - ``scan_in[4]`` transition
     - 0.251 ns
     - 0.145 ns
     - 0.080 ns
     - 2.5074 ns
   * - ``mimetite``
     - ``scan_in[4]`` capacitance
     - 150.9 fF
     - 135.1 fF
     - 119.4 fF
     - 1.2 pF

To see that the limits are checked, the same command was run on a copy of the project whose
``shift.sdc`` had them tightened (0.05 ns and 10 fF in the partition, 0.05 ns and 50 fF at the top).
The electrical check failed at every corner, at the scan ports:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
     fail slew/shift/slow_1p08V_125C: 5 pins over; worst scan_out[0] 0.1577 ns (at most 0.05)
     fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst scan_in[3] 35.26 fF (at most 10)
   FAIL  electrical   13 of 19 items passed
     fail slew/shift/slow_1p08V_125C: 19 pins over; worst scan_in[4] 0.2514 ns (at most 0.05)
     fail capacitance/shift/slow_1p08V_125C: 9 pins over; worst scan_in[4] 150.9 fF (at most 50)


Exceptions
==========

Neither level has a multicycle path, a false path inside one clock, a disabled arc or a clock group,
so no exception needs a proof or a bench assertion of its own. The exceptions below are the same at
both levels, at the lines given. The endpoint counts are the sign-off's, at the slow corner. The
paths between the clocks were also listed with the timer on the S3 layouts, mode by mode. Every one
starts at a register of the ring node's crossing (or, in mode ``func``, at the ``clk`` reset
synchronizer) and ends on a synchronizer's first stage or on a register that takes the held command
or answer. No scan data pin is among them, so no chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - SDC line
     - Exception and reason
     - Evidence that it hides no real path
   * - both
     - func
     - ``amp_model/func.sdc:18``, ``mimetite/func.sdc:18``
     - ``scan_en`` 0: clock gates follow their enables, scan flops take functional data
     - the specification fixes ``scan_en`` low in mode ``func``; the scan data checks stay timed, and
       the gated clocks with the test enable high are timed in mode ``shift``
   * - both
     - shift
     - ``amp_model/shift.sdc:18``, ``mimetite/shift.sdc:18``
     - ``scan_en`` 1: every scan flop takes its chain input, every clock gate is open
     - the specification fixes ``scan_en`` high in mode ``shift``; the clock gates' enable paths are
       timed in mode ``func``
   * - both
     - func
     - ``amp_model/func.sdc:20``, ``mimetite/func.sdc:20``
     - ``test_mode`` 0: the reset synchronizers drive the resets
     - the bypass it hides is timed in mode ``shift`` (1,958 and 2,733 endpoints under the reset bound)
   * - both
     - shift
     - ``amp_model/shift.sdc:20``, ``mimetite/shift.sdc:20``
     - ``test_mode`` 1: the raw resets bypass the synchronizers
     - the synchronized resets it hides are timed in mode ``func``: recovery +1.854 and removal
       +0.311 ns (partition), +1.876 and +0.365 ns (top), worst corner each
   * - both
     - func
     - ``amp_model/func.sdc:72``, ``mimetite/func.sdc:78``
     - raw resets within 7.518 ns: they reach only the reset synchronizers
     - a bound, not a relief: 6 and 22 endpoints, the synchronizer flops, the partitions' reset pins
       and the idle bypass input
   * - both
     - func
     - ``amp_model/func.sdc:74``, ``mimetite/func.sdc:81``
     - no hold check on the raw resets, which release only through the synchronizers
     - a two-flop reset synchronizer whose first stage takes a constant, whose structure the
       crossings check passes (scheme ``reset``); the benches assert and release resets at random
       times and in every cycle of a crossing (``reset_minimum``, ``reset_sweep_clk``,
       ``reset_sweep_ring``)
   * - both
     - shift
     - ``amp_model/shift.sdc:65``, ``mimetite/shift.sdc:66``
     - raw resets within 7.518 ns, tighter than the 40 ns shift period
     - a bound: 1,958 and 2,733 endpoints (clear pins, clock gate enables, the ring side's view of the
       ``clk`` reset, the partitions' reset pins)
   * - both
     - shift
     - ``amp_model/shift.sdc:68``, ``mimetite/shift.sdc:70``
     - no hold check on the raw resets, which the tester changes only with the clocks stopped
     - the scan shift simulation releases both resets before the first clock edge and holds them;
       the specification does not state the rule (see below)
   * - both
     - both
     - ``amp_model`` func 78, shift 72; ``mimetite`` func 85, shift 74
     - ``ring_clk`` to ``clk`` within 7.518 ns: the held command is loaded at the edge that raises the
       request, and the ``clk`` side takes it two synchronizer stages later
     - a bound: 50 and 34 endpoints, the request synchronizer's first stage and the bus registers
   * - both
     - both
     - ``amp_model`` func 81, shift 75; ``mimetite`` func 89, shift 78
     - no hold check from ``ring_clk`` to ``clk``: the bus registers load the held command only while
       it is stable
     - the held registers change only at a command's start, which needs both sides' handshake to have
       ended, and the bus registers load only after two synchronizer stages see the request; the
       crossings check passes the structure (``synchroniser`` 2, ``qualified`` 49 and 33 crossings);
       the ring benches check every command's outcome, also with resets in each cycle of the crossing
   * - both
     - both
     - ``amp_model`` func 86, shift 78; ``mimetite`` func 94, shift 81
     - ``clk`` to ``ring_clk`` within 7.518 ns: the answer is registered with the acknowledge and taken
       two synchronizer stages later; in mode ``func`` the synchronized ``clk`` reset crosses too
     - a bound: 35 endpoints in mode ``func``, 34 and 34 in mode ``shift``
   * - both
     - both
     - ``amp_model`` func 89, shift 81; ``mimetite`` func 98, shift 85
     - no hold check from ``clk`` to ``ring_clk``: the result registers load the held answer only while
       it is stable
     - the answer registers load with the acknowledge and hold until the next access, which cannot start
       before the ring side has taken the answer; crossings check as above (``qualified`` 33)

Comments corrected
------------------

Three reasons were wrong or incomplete. The ``ring_clk`` to ``clk`` bound said that the node holds a
command stable before it raises the request, but the held registers load at the same edge as the
request rises (the two synchronizer stages give the margin). The ``clk`` to ``ring_clk`` bound in mode
``func`` left out the synchronized ``clk`` reset, which crosses into the ring side's synchronizer. The
hold reliefs said that the paths land on held data, where they end on the registers that load it. In
mode ``shift`` the reset bound now names all that the raw resets reach, and the hold relief names the
tester's rule on which it rests.


Findings left open
==================

The top breaks the partition's 20 fF load on some scan outputs. In the S3 top every partition
``scan_out`` drives a buffer or hold-delay cell that the top's repair inserted ahead of its lockup
latch. For ``scan_out[1]`` and ``scan_out[3]`` of the north partitions (``u_amp0``, ``u_amp2``) that
cell sits by the north edge, about 880 um from the pin, and the four nets carry 98 to 199 fF. Seven
more, from the south partitions and ``scan_out[4]``, carry 37 to 80 fF with the cell at the hub. The
transition at ``u_amp2/scan_out[1]`` is 1.244 ns at the slow corner, against 0.158 ns in the
partition's own run. No limit fails: the top's run holds those pins to the partition view's limits
(0.3 pF, 2.5074 ns) and times them with its own parasitics, and flat timing F2 met setup and hold in
mode ``shift``. But the partition's own sign-off cannot see that load. Placing those cells at the
partition pins, in the top's layout, would restore the load that the partition assumes.

``scan_en`` itself is timed in neither mode. Case analysis holds it at 0 in mode ``func`` and at 1 in
mode ``shift``, as the specification defines the modes, so the path from the port to every scan
enable and clock gate test enable is never timed. In a tester's capture cycle ``scan_en`` changes
between shift edges, and it must settle within one shift period. A capture mode, or a rule that the
tester changes ``scan_en`` only with the clocks stopped, would need a line in the specification.

The hold relief on the raw resets in mode ``shift`` rests on the tester changing them only with the
clocks stopped. The scan shift simulation does so, but the specification's scan section does not
state it.

No bench asserts that the held command and answer of the ring crossing stay stable while the other
side can load them. The argument above is from the RTL, and the sign-off's crossings check verifies
the structure only. An assertion in the benches would cover it.


Before and after
================

.. list-table::
   :header-rows: 1

   * - Item
     - Run S3
     - Run C1
   * - transition limit at scan and test ports
     - none (the kit's limits held at cell pins only)
     - 2.5074 ns at every one, both levels
   * - capacitance limit at scan inputs
     - none
     - 0.15 pF (partition), 1.2 pF (top)
   * - exceptions, endpoints they cover
     - 16 and 4,266 (partition), 16 and 5,784 (top)
     - unchanged
   * - setup and hold slack, slow and fast corners
     - +0.071 and +0.126 ns (partition), +0.749 and +0.120 ns (top)
     - unchanged
   * - sdc, constrained, exceptions, electrical, slack
     - pass
     - pass


Not checked
===========

The limits were added in mode ``shift`` alone, so the scan ports have none in mode ``func``. The
partition's timing views are written from its functional constraints, so the top reads the views'
own limits (2.5074 ns, 0.3 pF) on the partition pins, not the partition's new ones. The tester's and
the chip's own figures (pads, board) are unknown and were not modelled. The loads of ``scan_en`` and
``test_mode`` were not checked, for the reason above. The stability of the ring crossing's held
registers was argued, not proved. Flat timing was not run again; it reads the top's ``shift.sdc``, so
its next run will list these limits in its electrical report. The bad-input runs used a copy of the
project outside the repository, and the listing of crossing paths used the slow corner alone.

Evidence added after the review
===============================

The hold checks dropped on the ring crossing at both levels now have testbench properties behind
them. ``tb/ring_crossing_checks.sv`` binds four properties to every ring node: the held command does
not load from the edge after the request rises until the acknowledge is seen low again
(``command_held``), the bus registers take a command that has been one value for two ``clk`` edges
before and one after (``command_settled``), and the same for the answer on the other side
(``answer_held``, ``answer_settled``). ``make ring-crossing`` runs every bench run of both levels with
them, in Verilator and in the project's simulator, and is a step of ``make ci``. Each property failed
on a one-line RTL fault in a scratch copy, and two of those faults (a missing synchronizer on either
side) passed the bench without them. Sign-off's own bench cannot carry the properties, because its
design check refuses a bench that binds inside the design.

