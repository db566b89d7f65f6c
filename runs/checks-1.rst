==========================================
J1: own checks that judge their figures
==========================================

The design is signed off when one run of ``make signoff`` gives SIGNOFF PASS at every level and the
project's own scripts pass, so each of those scripts must be able to fail. Flat timing was found to
write its slacks and electrical violators and exit 0 whatever they showed. It is mended apart, and
this run is not about it. Run J1 went through every other own check that ``make signoff``, the
layout stages and continuous integration run, listed the figures that each writes, and asked
whether every figure with a limit in the specification or the requirements is held to that limit
with a non-zero exit when it is missed.

One check wrote such figures without judging them: the fill's timing bound (``make
fill-parasitics``). It extracts each level with and without its fill tied to ground and times both,
then wrote the worst slacks with fill into ``comparison.txt`` and exited 0 even when they were
negative. The margins that must cover the fill are those of the specification's timing rule, which
holds timing at the slow corner and hold also at the fast one. The comparison now fails when, in
either mode, the worst setup slack with fill at the slow corner or the worst hold slack with fill at
the slow or the fast corner is negative. The corners stand in ``flow/fill_parasitics.mk``
(``FILL_SETUP_CORNERS``, ``FILL_HOLD_CORNERS``), each miss is printed with its mode, corner and
shortfall, and the verdict heads ``comparison.txt``. Every other check either judges its figures,
writes figures that have no limit of their own, or writes figures that the sign-off command judges.


The checks
==========

Line numbers are those of the commit that adds this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Figures that have a limit
     - Judged
   * - ``current-density-LEVEL``
     - ``tests/check_current_density.py``
     - current of each supply segment and via against the technology LEF's DC limit
     - yes, ``check_current_density.py:528``, exit at ``:360``
   * - ``check-layout``
     - ``tests/check_top_layout.tcl``
     - outline ratio (3:2 within 1%), top shapes over the partitions
     - yes, ``:66`` and ``:241``, exit at ``:253``
   * - ``partition-context-check``
     - ``flow/partition_context.tcl`` and the Makefile
     - port loads and driving cells against the committed context, outputs at least 20 fF
     - yes, by the comparison at ``Makefile:530``; the 20 fF floor is applied as the context is
       written (``partition_context.tcl:261``)
   * - ``scan-shift``
     - ``tools/scan_shift.sh``, ``tests/scan_shift_driver.sv``
     - length of each chain, every bit through it, ``scan_out`` after reset, flops on no chain
     - yes, ``scan_shift_driver.sv:70`` and ``:110``, ``scan_shift.sh:185``, verdict at ``:214``
   * - ``lms-latency``
     - ``tests/run_lms_latency.sh``, ``tests/lms_latency_tb.sv``
     - LMS latency against ``3 * MEMORY_DEPTH + 5``, refresh of each coefficient
     - yes, ``lms_latency_tb.sv:170``, ``:271`` and ``:346``, verdict at ``run_lms_latency.sh:56``
   * - ``four-state``
     - ``tools/four_state.sh``
     - control outputs unknown after reset
     - yes, ``four_state.sh:124``
   * - ``handoff``, timing views and netlists
     - ``flow/views.tcl``, ``flow/handoff.tcl``
     - none; a missing view or file fails
     - no figure with a limit (``handoff.mk:86``, ``:113``, ``:158``)
   * - ``handoff``, read-back
     - ``tests/liberty_readback.tcl``
     - port roles and arcs of each model, slack of every port arc
     - yes, ``:329`` and ``:361``, exit at ``:365``
   * - ``handoff``, GDS of the top
     - ``tests/check_gds_blocks.py``
     - each placement of the partition against its own GDS
     - yes, ``:100``
   * - ``handoff``, ``scan_en`` arrival
     - ``flow/scan_enable_arrival.tcl``
     - none: ``scan_en`` is constant in each mode and has no budget in the specification
     - record for the hand-off notes; fails only when it cannot time a pin
   * - ``handoff``, manifest
     - ``flow/manifest.py``
     - none; each level's sign-off verdict is listed
     - record; fails on a file without origin (``:58``)
   * - ``path-records``
     - ``flow/path_records.py``
     - none of its own: the slacks are sign-off's and flat timing's
     - record; fails on a report it cannot read (``:340``)
   * - ``clock-report``
     - ``tests/clock_report.tcl``
     - spread of the four partition clock pins (0.05 ns), offset between the levels (0.05 ns),
       SRAM clock lead (0.5 ns), clock drivers without parasitics
     - yes, ``:68``, ``:123``, ``:213``, ``:283``, exit at ``:295``
   * - ``fill-parasitics``
     - ``flow/fill_parasitics.py``
     - worst setup and hold slack with grounded fill
     - **no before this run**; now ``:281``, exit at ``:312``
   * - ``flat-timing-fill``
     - ``flow/fill_parasitics.mk``, ``flow/flat_timing.tcl``
     - flat slacks and budgets with fill
     - flat timing is mended apart; the rule's own part fails on a missing SPEF (``fill_parasitics.mk:84``)
   * - ``fill-density``
     - ``flow/density.py``
     - global density of each layer
     - record for the hand-off notes; the kit's density rules are judged by the sign-off's DRC
       (``density-amp_model`` and the top's sign-off)
   * - ``fill-picture``
     - ``flow/fill_picture.py``
     - none
     - a picture, not a check
   * - ``density-amp_model``
     - the sign-off command
     - the kit's density rules
     - the sign-off's own DRC
   * - global route stage
     - ``flow/global_route_check.tcl``
     - worst setup and hold slack after global routing
     - yes, ``:10``
   * - detailed route stage
     - ``flow/congestion_map.tcl``
     - global-route overflow
     - yes, ``:54``, with the limit of zero that the stage gives (``Makefile:357``);
       ``congestion-LEVEL`` draws the same map without a limit
   * - final report stage
     - ``flow/pre_final_report.tcl``, ``flow/ir_estimate.tcl``, ``flow/ir_strap_ends.tcl``
     - static IR drop of the flow's estimate
     - an estimate for the flow's report; the 2.0% and 1.0% shares are judged by the sign-off's
       ``ir`` check from the locked limits. Fails on missing inputs (``ir_estimate.tcl:32``,
       ``ir_strap_ends.tcl:31``)
   * - ``check-LEVEL`` (continuous integration)
     - ``tests/check_floorplan.tcl``
     - utilization 56% (2 points under, 5 over), halo, channels of at most 80 um, pin sides,
       orientations, routing layers, scan flops and enables
     - yes, for example ``:241`` and ``:275``, exit at ``:361``
   * - fill stage
     - ``flow/fill.py``
     - fill polygons with more than four corners, edges closer than the gap, places narrower than
       the minimum width; drawn and fill density
     - faults yes, ``:322``; the density is judged by the sign-off's DRC
   * - abstract
     - ``flow/abstract.tcl``
     - none; a missing view fails
     - no figure with a limit (``Makefile:437``)
   * - partition views
     - ``flow/views.tcl``
     - none; the clock latency report is a record
     - no figure with a limit; stops without ``SDC_NO_DRIVERS`` or on an unscaled SPEF (``:29``,
       ``:42``), and a missing view fails (``Makefile:454``)
   * - placement stage
     - ``flow/spare_cells.tcl``
     - spare cells against 1.5% of the placed cells
     - yes, ``:412``
   * - placement stage
     - ``flow/scan_stitch.tcl``
     - chain lengths (a record); a flop on no chain stops it (FLW-0911, FLW-0914, FLW-0915)
     - lengths are held to the netlist by ``scan-shift``
   * - clock tree stage
     - ``flow/post_cts.tcl``, ``flow/sram_clocks.tcl``, ``flow/mimetite/clock_balance.tcl``
     - repaired slack, SRAM clock lead, expected offset between the levels
     - flow steps: lead and offset are judged on the routed layout by ``clock-report``, the slack
       at global route and by the sign-off
   * - routed repair
     - ``tools/routed_repair.tcl``
     - repaired slack
     - a flow step, judged by the sign-off
   * - GDS merge
     - ``flow/merge_gds.py``
     - cells without GDS
     - yes, ``:41``
   * - ``timing-LEVEL``, ``routed-timing-LEVEL``
     - ``flow/report_timing.tcl``, ``flow/routed_timing.tcl``
     - slack
     - records for comparison; the sign-off judges slack
   * - ``ring-crossing``, ``equivalence-LEVEL``, ``equivalence-units``
     - ``tb/ring_crossing_checks.sh``, ``tools/equivalence.mk``, ``tools/equivalence_units.mk``
     - bench verdicts and crossing reports, equivalence proofs
     - yes, ``ring_crossing_checks.sh:68``, every exit but 0 of the proofs fails
   * - ``area-units``, ``area-trials``
     - ``tools/area_units.py``
     - none
     - records of the specification's section Area by unit


The judgement shown
===================

The partition was taken from the build of commit 2da8d53 (routed, filled, with its views), and the
top from a scratch routing of main's sources whose detailed route stage had its overflow limit
raised to 5 tracks, since main's global route of the top ends 3 tracks over. That top is not a
layout of the project. Each level had a sign-off run of ``--only slack`` for its effective
constraints and figures, and then ``make fill-parasitics-LEVEL``. The bad inputs were copies of the
sign-off's effective constraints with a tightened clock (partition: ``clk`` at 7.318 ns and its hold
uncertainty at 0.2 ns in mode ``func``; top: hold uncertainty of both clocks at 0.2 ns in mode
``shift``), and a copy of the partition's session with its ``shift`` hold slack at the slow corner
edited to -0.0042 ns.

.. list-table::
   :header-rows: 1

   * - Input
     - Worst slack with fill (ns)
     - Before
     - After
   * - partition as built
     - setup +0.181 (slow), hold +0.139 (fast)
     - exit 0
     - exit 0, ``PASS: no negative slack with fill``
   * - scratch top as routed
     - setup +0.844 (slow), hold +0.128 (fast)
     - exit 0
     - exit 0, ``PASS``
   * - partition, tightened ``clk``
     - ``func`` setup -0.019 (slow), hold -0.011 (fast)
     - exit 0
     - exit 1
   * - scratch top, tightened hold in ``shift``
     - ``shift`` hold -0.022 (fast)
     - not run
     - exit 1
   * - partition session, edited
     - ``shift`` hold -0.004 (slow)
     - not run
     - exit 1

The lines that the failing runs printed::

    FAIL: the margins do not cover the fill (setup at slow, hold at slow, fast, modes func, shift)
    FAIL: func slow: setup slack with fill -0.0186 ns, 0.0186 ns short of zero
    FAIL: func fast: hold slack with fill -0.0112 ns, 0.0112 ns short of zero

    FAIL: shift fast: hold slack with fill -0.0219 ns, 0.0219 ns short of zero

    FAIL: shift slow: hold slack with fill -0.0042 ns, 0.0042 ns short of zero

On the top, a setup uncertainty raised by 1.8 ns in the same copy left the worst ``shift`` setup
slack with fill at +1.789 ns, since that path is the raw reset's recovery under its maximum delay,
which takes no uncertainty.


What was not run
================

No other own check was run again in this run, and no top-level check ran on a layout of the
project, since main has no routed top. Continuous integration was not run: no step of it changed,
and make reads the changed include file (``make -n fill-parasitics-amp_model``).

Three weaknesses stay:

- The specification asks that the offset between the levels' clocks be checked again in flat
  timing with fill, but no target writes that offset: flat timing does not compute it, and the clock
  report reads only the sign-off's parasitics. On the scratch top, fill delays the top's boundary
  registers by 37.3 ps on average at the slow corner, the partition clock pins by 13.1 ps and the
  partition's registers behind them by 13.3 ps more, which would move the offset by about +11 ps.
- The fill comparison prints how far its own timing without fill lies from the sign-off's (under
  1.5 ps here) and lists the drivers that its parasitics leave out (608 in the partition and 648 at the top, all
  open outputs of spare cells and SRAMs), but neither has a limit, so a comparison whose timing drifted from the sign-off's would
  still pass.
- The hand-off's tester rule for ``scan_en`` rests on the setup and hold slacks within the shift
  window that ``flow/scan_enable_arrival.tcl`` writes, which the specification gives no limit.
