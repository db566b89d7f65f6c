================================
M6: Release 1.1 (commit a1b07f0)
================================

Run M6 ran ``make signoff RELEASE_RUN=M6`` in a fresh clone of commit a1b07f0 with an empty
``build/``, at 8 threads. It took 43 minutes, beside a continuous integration run, and ended with exit
code 0: every step of ``make signoff`` passed. Continuous integration (``bash .ci/run`` with an empty
``HOME``) passed on another fresh clone of a1b07f0, 10 passed and 0 failed, in 22 minutes.

* ``signoff run --release`` on ``amp_model``: SIGNOFF PASS, 30 checks, the committed views equal to
  the rebuilt ones and every figure within 2% of the committed record (run O2). The lock check is
  not applicable in a clone outside the project's workspace.
* ``signoff run --release`` on ``mimetite``: SIGNOFF PASS, 31 checks, DRC (the kit's main rules; a
  release run above 10,000 cells leaves the extra rules out), LVS and antenna included.
* The project's checks: current density of both levels (worst segment a Metal1 rail of the top at
  0.20 of its limit, worst via two cuts under a TopMetal1 strap of the top at 0.08), the top layout
  check, the partition context check (the committed context covers the routed top), scan shift on
  the final netlists of both levels, LMS latency (11 cycles at depth 2, bound 11; 14 at depth 3,
  bound 14) and the four-state reset simulation.
* Flat timing in modes ``func`` and ``shift`` at three corners: every path met, and all 40 port
  budget rows met, the earliest arrival at a partition input +0.141 ns after the partitions' mean
  clock arrival at the fast corner.
* The hand-off and its read-back, with the manifest in ``runs/handoff-manifest-M6.txt``.
* The path records (``runs/paths-M6.rst``) and the clock report: 0 of 6 sessions failed.
* The global routes of both levels end with no overflow, which the detailed route stage checks
  before it starts.
* Both final DEFs are byte for byte those of the local build of run O2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amp_model``
     - ``mimetite``
   * - setup slack, slow (ns)
     - +0.286
     - +0.942
   * - hold slack, fast (ns)
     - +0.115
     - +0.069
   * - setup slack of mode ``shift``, slow (ns)
     - +1.856
     - +0.946
   * - power (mW)
     - 29.90
     - 205.81
   * - static IR drop
     - 0.119% (1.43 mV)
     - 0.348% (4.17 mV)
   * - cell area (um2)
     - 456,149
     - 391,978
   * - mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 17 of 20
   * - global route overflow (tracks)
     - 0
     - 0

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
     - +0.285
     - +2.246
     - +2.573
     - +0.297
     - +0.170
     - +0.068
   * - ``shift``
     - +0.944
     - +3.487
     - +4.891
     - +0.297
     - +0.170
     - +0.068

Clock report, offsets of the top's boundary registers after the partitions' registers (ns):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk`` (300 registers)
     - -0.007
     - +0.012
   * - ``ring_clk`` (18 registers)
     - -0.010
     - +0.007

The four partition clock pins agree within 0.001 ns on both clocks (``clk`` at 0.428 to 0.474 ns at
the slow corner), and every SRAM clock pin leads its capture registers by 0.11 to 0.41 ns at the slow
corner, within the 0.5 ns allowed.

The top's static drop peaks at the hub's clock buffers in the vertical channel (``VDD`` 4.17 mV at
``clkbuf_0__00753_``), where each rail is now fed through via stacks of two cuts instead of ten
(``runs/closure-3.rst``); run M5 gave 0.193%.

The scan enable's latest arrival at a scan flop is 9.558 ns after a change at its pin at the slow
corner (hand-off, scan enable report; 9.100 ns in run M5).

What stays open is listed in the README, section Release 1.1.
