==================================
M10: Release 1.3 (commit 059bcb9)
==================================

Run M10 ran ``make signoff RELEASE_RUN=M10`` in a fresh clone of commit 059bcb9 with an empty
``build/``, at 8 threads. It took 137 minutes, beside a continuous integration run in the first 40
minutes, and ended with exit code 0: every step of ``make signoff`` passed. Continuous integration (``bash .ci/run`` with an empty
``HOME``) passed on another fresh clone of 059bcb9, 11 passed and 0 failed.

Run M9 had started the same on commit 9c5423e. It was stopped by hand after the partition's release
sign-off (SIGNOFF PASS) and its density run, to take two script changes into the release: the fill
and density scripts now stop with exit code 1 on a bad input (KLayout had ended them with 0 when
they called ``sys.exit`` with a message), and the density figures of the top take 13 minutes
instead of about 45. Neither changes a layout, a fill shape or a sign-off input.

Layouts
=======

Both levels were rebuilt from the RTL. The final DEFs are those of Release 1.2: the partition's
has the same SHA-256 as the local rebuild of run F2, and the partition's unfilled GDS and the patched
top's are byte for byte those of run M8's hand-off manifest. The filled GDS of both levels are byte
for byte those of run F2.

.. list-table::
   :header-rows: 1

   * - Fill stage
     - Fill rectangles
     - Time
   * - ``make fill-amp_model``
     - 150,129
     - 65 s, and the query under a second
   * - ``make fill-mimetite_clip_flag``
     - 404,690
     - 134 s, and the query under a second

Fill area per layer, in um2 and as a share of the level's area (``build/LEVEL/fill/fill.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``amp_model``
     - Patched top, outside the partitions
   * - Activ
     - 36,129 (3.97%)
     - 245,476 (3.98%)
   * - GatPoly
     - 0
     - 4,786 (0.08%)
   * - Metal1
     - 164,634 (18.11%)
     - 576,686 (9.34%)
   * - Metal2
     - 250,990 (27.61%)
     - 843,896 (13.67%)
   * - Metal3
     - 256,006 (28.16%)
     - 820,914 (13.29%)
   * - Metal4
     - 312,055 (34.33%)
     - 938,103 (15.19%)
   * - Metal5
     - 290,940 (32.00%)
     - 1,151,260 (18.64%)
   * - TopMetal1
     - 280,166 (30.82%)
     - 484,972 (7.85%)
   * - TopMetal2
     - not filled
     - 1,242,556 (20.12%)

Sign-off
========

* ``signoff run --release`` on ``amp_model``, with its filled GDS: SIGNOFF PASS, 30 checks, DRC
  (751 s) and LVS (588 s) included. The lock check is not applicable in a clone outside the
  project's workspace.
* ``make density-amp_model``: the kit's density rules on the filled partition alone. TM2.c fails, as
  listed in ``signoff/pending`` (TopMetal2 at 0.0%, the top's layer), and every other rule passes.
  The run ends SIGNOFF PARTIAL, since it runs the DRC alone.
* ``signoff run --release`` on ``mimetite`` (Release 1.1, the ECO's start, no fill of its own, with
  the filled partition view): SIGNOFF PASS, 31 checks.
* The project's checks of Release 1.1, the context check, flat timing (40 of 40 budget rows), the
  hand-off and the records passed as in run M8.
* ``signoff run --release`` on ``mimetite_clip_flag``, with the filled GDS and ``density = true``:
  SIGNOFF PASS, 32 checks, ``frozen`` (0 changes to base layers, pins, pin order
  and outline against Release 1.1's routed top), DRC with the kit's density rules over the whole
  block (2,689 s, every rule passed), LVS (1,416 s, no short from fill), equivalence and ``record``
  (21 of 21 figures within 2% of the committed row) among them.
* The project's checks of the patched top, the paths of the patch (``make eco-paths``), flat timing
  of the patched top (40 of 40 budget rows), the hand-off of Release 1.3 in
  ``build/handoff_mimetite_clip_flag/`` with both filled GDS (manifest in
  ``runs/handoff-manifest-M10.txt``) and the path and clock records passed. The path records are
  those of ``runs/paths-M8.rst`` but for the run's name.

Density
=======

The figures are the share of the level's area that each layer covers, drawn and fill together
(``make fill-density``). The kit's deck gives a figure only for a failing rule, so the before
columns are those of runs D1 and D2 where a rule failed, and the drawn share that ``make
fill-density`` measures where it passed (GatPoly, and the block's TopMetal2).

.. list-table::
   :header-rows: 1

   * - Layer (global limit)
     - ``amp_model`` before (D1)
     - ``amp_model`` after
     - Block before (D2)
     - Block after
   * - Activ (35% to 55%)
     - 31.89
     - 35.86
     - 29.99
     - 36.30
   * - GatPoly (at least 15%)
     - 17.60
     - 17.60
     - 17.23
     - 17.31
   * - Metal1 (35% to 60%)
     - 27.02
     - 45.13
     - 25.87
     - 45.86
   * - Metal2
     - 9.58
     - 37.19
     - 12.32
     - 42.25
   * - Metal3
     - 11.72
     - 39.89
     - 14.75
     - 44.64
   * - Metal4
     - 10.10
     - 44.43
     - 13.58
     - 48.99
   * - Metal5
     - 18.40
     - 50.40
     - 17.93
     - 55.42
   * - TopMetal1 (25% to 70%)
     - 15.48
     - 46.30
     - 17.13
     - 43.13
   * - TopMetal2 (25% to 70%)
     - 0.00
     - 0.00 (pending)
     - 31.51
     - 51.63

Before the fill, 12 density rules failed at each level (AFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h,
TM1.c, and TM2.c at the partition alone), with 5, 35, 30, 31 and 35 windows of 800 um under 25% on
Metal1 to Metal5 at the top. After it, none fails at the top, windows included, and only TM2.c at
the partition alone.

Fill and timing
===============

``make fill-parasitics`` extracted each level with and without its fill, the fill as a grounded
net, and timed both against the effective constraints of this run's sign-off of that level. Without
fill, its worst slacks are within 2 ps of the sign-off's. Grounded fill adds more capacitance than
floating fill, so the figures with fill are a bound. ``make flat-timing-fill`` then timed both levels
flat with the fill's parasitics.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup without / with fill (ns)
     - Hold without / with fill (ns)
   * - ``amp_model``, ``func``, slow
     - +0.2854 / +0.1805
     - +0.4244 / +0.4247
   * - ``amp_model``, ``func``, fast
     - +2.9893 / +2.9363
     - +0.1154 / +0.1429
   * - ``amp_model``, ``shift``, slow
     - +1.8543 / +1.6331
     - +0.4245 / +0.4248
   * - ``amp_model``, ``shift``, fast
     - +5.2869 / +5.2238
     - +0.1154 / +0.1429
   * - patched top, ``func``, slow
     - +0.9415 / +0.6673
     - +0.2974 / +0.3463
   * - patched top, ``func``, fast
     - +2.5727 / +2.5612
     - +0.0684 / +0.1105
   * - patched top, ``shift``, slow
     - +0.9127 / +0.6882
     - +0.2973 / +0.3462
   * - patched top, ``shift``, fast
     - +4.8812 / +4.8121
     - +0.0684 / +0.1105
   * - flat, ``func``, slow setup and fast hold
     - +0.285 / +0.180
     - +0.068 / +0.110

.. code-block:: text

   Wire capacitance at slow: 218.481 pF without fill, 239.449 pF with fill (+9.60%)      (amp_model)
   Wire capacitance at slow: 303.292 pF without fill, 348.740 pF with fill (+14.98%)     (top)
   Largest slew change: +393.07 ps at u_hub.ports[2].ref_data[15]$_DFF_PP0_/SCD (620.46 to 1013.53 ps)

The worst endpoint of the patched top at the slow corner with fill is bit 2 of the read data
register, which the clip flag patch feeds over long wires (+0.999 ns without fill, +0.667 ns with
it). Among the 100 worst setup endpoints the largest change is -0.18 ns in the partition and
-0.34 ns at the top. Clock arrivals at the slow corner move by +28 ps at the partitions' ``clk``
pins, +67 ps at their ``ring_clk`` pins, about +50 ps at the partition's registers and +126 ps on
average at the top's registers (+131 ps at its boundary registers). The same-layer clock keep-out
of 2.0 um does not reach the fill on the layers above and below, which is why the top's long clock
wires still move. Flat timing with fill meets every path and all 40 port budget rows, so the
margins cover the fill's effect at both corners, and no keep-out was widened.

Not checked
===========

The fill's timing effect was compared at the slow and fast corners, not at the typical one. The
sign-off's clock, port skew and electrical checks ran without fill, since its parasitics come from
the DEF. The kit's extra DRC rules were not run, as in every release above 10,000 cells. The
partitions and the SRAMs are black boxes in the top's LVS and DRC, and the partition's own run
checked it; the top's density rules read the whole layout.
