=========================================
S3: sign-off of both levels, in full
=========================================

Run S3 ran ``signoff run signoff/amp_model.toml --record`` and then ``signoff run
signoff/mimetite.toml --record``, every group, in modes ``func`` and ``shift`` at the slow, typical
and fast corners, on builds made by ``make`` from the flow and RTL of commit a417700 (8 threads).
Both gave SIGNOFF PASS, and their figures are the rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS amp_model: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
     PASS  drc (1,048 s)  lvs (347 s)  mutants 28 of 30 and 20 of 20  coverage 100% lines, 100% branches
     figures: synth_cells=32086 cell_area_um2=4.499e+05 power_mw=29.839 setup_slack_ns=0.071319
              hold_slack_ns=0.12578 ir_drop_pct=0.047
   SIGNOFF PASS mimetite: 30 passed; not applicable: frozen, rebuilt, faults, record
     PASS  drc (2,943 s)  lvs (486 s)  levels  mutants 29 of 30 and 17 of 20  coverage 100%, 100%
     figures: synth_cells=17408 all_levels_cells=142227 power_mw=206.7 setup_slack_ns=0.74889
              hold_slack_ns=0.1198 ir_drop_pct=0.172 port_rate_msps=66.507

The worst setup path at both levels is inside the partition (tap line slot select into the array's
first partial-sum register, +0.071 ns at the slow corner); the top's own worst is +0.749 ns. Worst
hold is +0.126 ns in the partition and +0.120 ns at the top, both at the fast corner. Shift mode has
at least +1.69 ns of setup and the same hold.

The top's IR analysis feeds the grid only at the west and east ends of its TopMetal2 straps (78 VDD
and 80 VSS points, written by ``flow/power_sources.py``), and counts each partition with the 29.84
mW of its own run. The worst static drop is 2.07 mV (0.17%) at the top and 0.56 mV (0.05%) in the
partition. The project's current-density check (``make current-density-amp_model
current-density-mimetite``) passed on every layer of both levels, the worst being a Metal1 rail at
0.17 of its DC limit. ``make check-layout`` passed its 7 checks: outline 1.495, four partitions, no
top shape over a partition but at its pins and on the grid.

What this run changed against the first pass
============================================

Before S3, the top's sign-off without the decks failed four checks. The fixes, each in its own
commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Fix
   * - ``equiv``, ``rtl``
     - 20 partition scan inputs differ from the synthesized netlist
     - the top's RTL connects the partition chains with lockup latches; layout stitches only the
       top's own flops after them
   * - ``electrical``
     - ``scan_out[8]`` has no port buffer
     - the stitcher keeps or places a buffer on every ``scan_out``
   * - ``exceptions``
     - 5 hold false paths read as having no reason
     - a blank line parts each one's comment from the bound above it
   * - ``record``
     - no row for ``mimetite``
     - this run, with ``--record``

With the clock trunks, the top's setup slack rose from +0.257 ns (tree builder's own tree, same
netlist, sign-off's timing groups alone) to +0.749 ns. The sign-off command does not trace scan
chains: the project's scan shift simulation did, on the placed netlists of both levels (all 9 top
chains, 794 to 1,258 flops, every bit intact).

Left unchecked by these runs, as the sign-off's notes say: the density rules of the DRC deck (no fill
has been inserted at either level), glitch power, and a full proof of the RTL check, where 336 of
11,362 compare points at the top and 256 of 6,275 in the partition rest on 20,000 random cycles.
