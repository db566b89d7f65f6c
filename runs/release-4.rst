====================================================
M4 and M5: Release 1.1 (commits 48d4943 and 7c90f86)
====================================================

Runs M4 and M5 each ran ``make signoff`` in a fresh clone with an empty ``build/``, at 8 threads:
M4 with ``RELEASE_RUN=M4`` on commit 48d4943, M5 with ``RELEASE_RUN=M5`` on commit 7c90f86. Continuous
integration (``bash .ci/run`` with an empty ``HOME``) passed on a fresh clone of 48d4943 beside M4,
10 passed and 0 failed, in 14 minutes.

M4
==

M4 took 30 minutes. It passed sign-off of both levels with the release bars, the project's own
checks, the partition context check and flat timing, and then stopped with exit code 2 at the
hand-off manifest: the top's hand-off views had written clock insertion tables, which only the
partition's views are for, and the manifest found no origin for them. Commit 7c90f86 has the views
step write the table only where the partition's views ask for it, and changes nothing else.

M5
==

M5 took 30 minutes and ended with exit code 0: every step of ``make signoff`` passed.

* ``signoff run --release`` on ``amp_model``: SIGNOFF PASS, 30 checks, the committed views equal to
  the rebuilt ones and every figure within 2% of the committed record (run N4).
* ``signoff run --release`` on ``mimetite``: SIGNOFF PASS, 31 checks, DRC (the kit's main rules; a
  release run above 10,000 cells leaves the extra rules out), LVS and antenna included.
* The project's checks: current density of both levels (worst segment a Metal1 rail of the top at
  0.20 of its limit), the top layout check, the partition context check (the committed context
  covers the routed top), scan shift on the final netlists of both levels, LMS latency (11 cycles at
  depth 2, bound 11) and the four-state reset simulation.
* Flat timing in modes ``func`` and ``shift`` at three corners: every path met, and all 40 port
  budget rows met, the earliest arrival at a partition input +0.091 ns after the partitions' mean
  clock arrival at the fast corner.
* The hand-off and its read-back, with the manifest in ``runs/handoff-manifest-M5.txt``.
* The path records (``runs/paths-M5.rst``) and the clock report: 0 of 6 sessions failed.
* Both final DEFs are byte for byte those of the local build of run N4 (and of M4).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amp_model``
     - ``mimetite``
   * - setup slack, slow (ns)
     - +0.281
     - +0.874
   * - hold slack, fast (ns)
     - +0.130
     - +0.113
   * - setup slack of mode ``shift``, slow (ns)
     - +1.731
     - +1.678
   * - power (mW)
     - 30.09
     - 206.85
   * - static IR drop
     - 0.045% (0.54 mV)
     - 0.193% (2.32 mV)
   * - cell area (um2)
     - 455,928
     - 395,937
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 17 of 20
   * - global route overflow (tracks)
     - 2
     - 167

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
   * - ``func``
     - +0.281
     - +2.273
     - +2.583
     - +0.329
     - +0.226
     - +0.107
   * - ``shift``
     - +1.234
     - +3.655
     - +5.040
     - +0.329
     - +0.226
     - +0.107

Clock report, offsets of the top's boundary registers after the partitions' registers (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk`` (300 registers)
     - -0.006
     - -0.038
   * - ``ring_clk`` (18 registers)
     - -0.028
     - -0.030

The four partition clock pins agree within 0.001 ns on both clocks (``clk`` at 0.426 to 0.470 ns at
the slow corner), and every SRAM clock pin leads its capture registers by 0.05 to 0.42 ns at the slow
corner, within the 0.5 ns allowed.

The scan enable's latest arrival at a scan flop is 9.100 ns after a change at its pin at the slow
corner (hand-off, scan enable report).

What stays open is listed in the README, section Release 1.1.
