=================================
M8: Release 1.2 (commit 0abe937)
=================================

Run M8 ran ``make signoff RELEASE_RUN=M8`` in a fresh clone of commit 0abe937 with an empty
``build/``, at 8 threads. It took 94 minutes, beside a continuous integration run and a density run,
and ended with exit code 0: every step of ``make signoff`` passed, those of Release 1.1 and then
those of the clip flag ECO (``make eco-signoff``). Continuous integration (``bash .ci/run`` with an
empty ``HOME``) passed on another fresh clone of 0abe937, 11 passed and 0 failed, the patched top's
bench, coverage and mutants among them.

Run M7, on the first candidate 85614af, stopped at the ECO's record check, because the committed row
of the patched top had been written without the goals and lacked ``port_rate_msps``. Commit 0e9103b
adds the goals check to ``make record`` and the missing figure to the row; no design, constraint,
script or layout changed between the two runs.

Release 1.1 levels
==================

* ``signoff run --release`` on ``amp_model``: SIGNOFF PASS, 30 checks.
* ``signoff run --release`` on ``mimetite``: SIGNOFF PASS, 31 checks, DRC (the kit's main rules; a
  release run above 10,000 cells leaves the extra rules out), LVS and antenna included.
* The project's checks, the partition context check, flat timing (all 40 port budget rows met), the
  hand-off and its read-back, the path records and the clock report (0 of 6 sessions failed) all
  passed with the figures of run M6. The path records are those of ``runs/paths-M6.rst`` but for
  the run's name.
* Both final DEFs are byte for byte those of the local build of run O2, on which run K1 made the ECO.

Release 1.2: the patched top
============================

* ``make gds-mimetite_clip_flag`` applied ``eco/clip_flag.patch``, synthesized the patched RTL, ran
  ``eco/clip_flag.tcl`` on the routed top and merged the GDS. The final DEF and the GDS are byte for
  byte those of run K1.
* ``signoff run --release`` on ``mimetite_clip_flag``: SIGNOFF PASS, 32 checks, ``frozen`` (base
  layers, pins, pin order and outline held to Release 1.1's routed top), DRC (the kit's main
  rules), LVS, antenna, ``equiv``, ``rtl``, the patched bench (12 runs, the clip flag test inside
  ``delay_fill``), coverage, mutants and ``record`` (21 of 21 figures within 2% of the committed row)
  among them. The lock check is not applicable in a clone outside the project's workspace.
* The project's checks of the patched top: the top layout check (7 checks), current density (worst
  segment a Metal1 rail at 0.20 of its limit, worst via two cuts at 0.08), scan shift of Release
  1.1's nine chains on the patched netlist (11,432 scan flops, all on the chains), and the
  four-state reset simulation of the patched RTL.
* Flat timing across the patched top and the partition in modes ``func`` and ``shift`` at three
  corners: every path met, and all 40 port budget rows met.
* The hand-off of Release 1.2 in ``build/handoff_mimetite_clip_flag/``, with its read-back; the
  manifest is in ``runs/handoff-manifest-M8.txt``.
* The path records of the patched top (``runs/paths-M8.rst``) and its clock report: 0 of 6
  sessions failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mimetite`` (Release 1.1)
     - ``mimetite_clip_flag`` (Release 1.2)
   * - setup slack, worst over modes, slow (ns)
     - +0.942
     - +0.915
   * - setup slack of mode ``func``, slow (ns)
     - +0.942
     - +0.942
   * - recovery slack from ``rst_n`` in mode ``shift``, slow (ns)
     - +0.946
     - +0.915
   * - hold slack, fast (ns)
     - +0.069
     - +0.069
   * - power (mW)
     - 205.81
     - 205.93
   * - static IR drop
     - 0.348% (4.17 mV)
     - 0.347% (4.16 mV)
   * - cells synthesized, placed cell area (um2)
     - 17,408, 391,978
     - 17,449, 391,978
   * - wire length (um)
     - 1,767,994
     - 1,777,294
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - throughput, latency (top bench)
     - 2.0 cycles a port sample, 25 cycles
     - 2.0 cycles a port sample, 25 cycles

The top's worst setup-type slack moved from +0.942 to +0.915 ns, and not on a register path. It is
the recovery check from port ``rst_n`` to ``u_outputs.ports[2].data[0]`` in mode ``shift``, a
``set_max_delay`` of one period, which had +0.946 ns in Release 1.1. Each flag's reset pin taps a
reset net of the register block (the record of run K1 names them), and three buffers on the path
from ``rst_n`` see 1.8 to 5.9 fF more load, which adds 0.032 ns to the arrival. ``make eco-paths``
compares register paths only, so its "elsewhere" column does not show this; sign-off's slack items
do. Mode ``func`` keeps its worst setup path and slack, the read of fading table 0's SRAM.

Worst paths through the patch and elsewhere (``make eco-paths``, with sign-off's parasitics and
constraints):

.. code-block:: text

   func   slow  setup patch     slack    0.999  u_ring_head.u_bridge.bus_address[1]$_DFFE_PP0P_/Q -> u_registers.bus_read_data[2]$_DFFE_PP0P_/D
   func   slow  setup elsewhere slack    0.942  u_table0.u_ram.u_macro/A_DOUT[58] -> u_table0.captured[58]$_DFF_PP0_/D
   func   fast  hold  patch     slack    0.130  spare_column_strip_4_0_flop/Q_N -> spare_column_strip_4_0_flop/D
   func   fast  hold  elsewhere slack    0.068  u_table0.step[2]$_DFFE_PP0P_/Q -> u_table0.u_ram.u_macro/A_ADDR[2]
   shift  slow  setup patch     slack   33.481  u_ring_head.u_bridge.bus_address[1]$_DFFE_PP0P_/Q -> u_registers.bus_read_data[2]$_DFFE_PP0P_/D
   shift  fast  hold  patch     slack    0.130  spare_column_strip_4_0_flop/Q_N -> spare_column_strip_4_0_flop/D

The frozen top's register paths give +0.942 (``func``, slow, setup) and +0.068 ns (fast, hold), the
same as the patched top's elsewhere.

The control mutants of the patched top catch one more than those of Release 1.1: survivor 104 of
Release 1.1 (``u_registers.finished`` stuck at 0) is caught by the patched bench. The other three
survivors are the same.

Flat timing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, typical (ns)
     - Hold, fast (ns)
   * - ``func``, Release 1.1
     - +0.285
     - +2.246
     - +2.573
     - +0.297
     - +0.170
     - +0.068
   * - ``func``, Release 1.2
     - +0.285
     - +2.245
     - +2.573
     - +0.297
     - +0.170
     - +0.068
   * - ``shift``, Release 1.1
     - +0.944
     - +3.487
     - +4.891
     - +0.297
     - +0.170
     - +0.068
   * - ``shift``, Release 1.2
     - +0.913
     - +3.468
     - +4.881
     - +0.297
     - +0.170
     - +0.068

Excerpt of the ECO's sign-off log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 292 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  lvs          12 of 12 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1129 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mimetite_clip_flag: 32 passed; not applicable: lock, faults

Not run or left out
===================

* The release DRC leaves out the kit's extra rules and the density rules, as sign-off does above
  10,000 cells. Run D2 ran the density rules on the same GDS; they fail for want of fill, as on
  Release 1.1.
* The four flags are on no scan chain, and the scan shift check runs Release 1.1's chains.
* The four-state reset simulation runs on the patched RTL, not on the final netlist.

.. image:: mimetite_clip_flag_layout.png

The patched top after the ECO. The patch's nets, from run M8's database:

.. image:: clip_flag_patch.png
