====
Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the
specification's 0.23 ns setup uncertainty, 5% derates and scan flops and clock gates in the netlist.
Hold before the clock tree is built is listed for completeness and means little. Columns that a stage
does not reach are marked n/r.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - 622fa5f
     - amp_model
     - placement
     - +0.09
     - 0.00
     - -0.49
     - n/r
     - n/r
     - 486,637 um2 (56%)
     - placement-1
   * - P1
     - 622fa5f
     - mimetite
     - placement
     - +0.45
     - 0.00
     - -0.69
     - n/r
     - n/r
     - 4,844,617 um2 (80%, partitions counted as macros)
     - placement-1
   * - R1
     - 860b732
     - amp_model
     - final (GDS, views)
     - +0.22
     - 0.00
     - +0.14
     - 0
     - 0
     - 498,306 um2 (57%)
     - route-1
   * - R1
     - 860b732
     - mimetite
     - final (GDS)
     - +0.78
     - 0.00
     - +0.12
     - 0
     - 0
     - 4,883,090 um2 (81%, partitions counted as macros)
     - route-1
   * - S1
     - c0deff1
     - amp_model
     - sign-off, all groups but decks
     - +0.062 (extracted)
     - 0.00
     - +0.131 (fast)
     - n/r
     - 0
     - 448,820 um2 of cells
     - signoff-1
   * - F1
     - 860b732
     - both, flat
     - flat timing, routed, extracted
     - +0.062 (func, slow)
     - 0.00
     - +0.119 (func, fast)
     - n/r
     - n/r
     - n/r
     - flat-timing-1
   * - S2
     - 60039c6
     - amp_model
     - sign-off, every group: SIGNOFF PASS
     - +0.062 (extracted)
     - 0.00
     - +0.131 (fast)
     - n/r
     - 0
     - 448,817 um2 of cells
     - signoff-1
   * - S3
     - a417700
     - amp_model
     - sign-off, every group: SIGNOFF PASS
     - +0.071 (extracted)
     - 0.00
     - +0.126 (fast)
     - n/r
     - 0
     - 449,899 um2 of cells
     - signoff-2
   * - S3
     - a417700
     - mimetite
     - sign-off, every group: SIGNOFF PASS
     - +0.749 (extracted)
     - 0.00
     - +0.120 (fast)
     - n/r
     - 0
     - 389,020 um2 of cells (partitions as macros)
     - signoff-2
   * - F2
     - a417700
     - both, flat
     - flat timing, routed, extracted
     - +0.071 (func, slow)
     - 0.00
     - +0.069 (func, fast)
     - n/r
     - n/r
     - n/r
     - flat-timing-2
   * - M1
     - 7c48d36
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own checks passed
     - +0.071 (partition), +0.749 (top)
     - 0.00
     - +0.126, +0.120 (fast)
     - n/r
     - 0
     - as S3 (identical DEF and GDS)
     - release-1
   * - T1
     - c883cbf
     - amp_model
     - routed; sign-off parasitics, corners and slack only
     - +0.119 (extracted)
     - 0.00
     - +0.130 (fast)
     - n/r
     - n/r
     - n/r
     - closure-1
   * - T2
     - c883cbf, routed repair target 0.3 ns (not committed)
     - amp_model
     - routed; sign-off parasitics, corners and slack only
     - +0.133 (extracted)
     - 0.00
     - +0.130 (fast)
     - n/r
     - n/r
     - n/r
     - closure-1
   * - T3
     - a6fa0d6
     - amp_model
     - sign-off, every group (trial configuration): all passed
     - +0.409 (extracted)
     - 0.00
     - +0.129 (fast)
     - n/r
     - 0
     - 443,210 um2 of cells
     - closure-1
   * - T3
     - a6fa0d6
     - mimetite
     - sign-off, every group (trial configuration): all passed but record and levels, which the scratch name failed
     - +0.707 (extracted)
     - 0.00
     - +0.109 (fast)
     - n/r
     - 0
     - n/r
     - closure-1
   * - C1
     - a417700 layout, constraints of e6f466e
     - both
     - sign-off's constraint, exception, electrical and slack checks
     - +0.071, +0.749
     - 0.00
     - +0.126, +0.120 (fast)
     - n/r
     - n/r
     - n/r
     - constraints-1
   * - I1
     - a417700 layout, hooks of abd1509
     - both
     - final report's IR estimate against sign-off
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ir-1
   * - E1
     - a417700 and cca4670 layouts
     - both, multiplier units
     - equivalence of each multiplier unit with its RTL: 35 of 35 equivalent on each layout
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - equivalence-units-1
   * - M2
     - 0e6e44d
     - both
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars at both levels, own checks, flat timing, hand-off and records passed
     - +0.409 (partition), +0.707 (top), +0.408 (flat)
     - 0.00
     - +0.129, +0.109, +0.044 (fast)
     - n/r
     - 0
     - 443,205 um2 (partition), 385,150 um2 (top) of cells
     - release-2, paths-M2, clocks-M2
   * - F3
     - 863489a (layout of run M2)
     - both, flat
     - flat timing with the top's port delays counted from the top's own registers, as in its sign-off
     - +0.408 (flat)
     - 0.00
     - +0.109 (flat, fast)
     - n/r
     - n/r
     - n/r
     - flat-hold-1
   * - L1
     - 863489a to 48b51c7
     - mimetite, then both
     - floorplan to final database, about 60 layouts of the top judged at global route: buffers at the partition outputs, TopMetal1 pitch, lane multipliers, the clock buffers at the hub, and the partition context passes
     - n/r
     - n/r
     - n/r
     - 2,688 to 252 (top)
     - 0
     - n/r
     - closure-2
   * - M3
     - 48b51c7
     - both
     - make signoff from a clean checkout of the Release 1.1 candidate: SIGNOFF PASS with the release bars at both levels; stopped at flat timing on 6 missed budget rows
     - +0.302 (partition), +1.099 (top), +0.302 (flat)
     - 0.00
     - +0.138, +0.124, +0.104 (fast)
     - 252 (top), 8 (partition)
     - 0
     - 452,063 um2 (partition), 398,163 um2 (top) of cells
     - release-3 (the path and clock records did not run)
   * - N1-N3
     - 6e84820 (working tree before it)
     - both, flat
     - make gds views, flat timing and the clock report on builds that balance the clock between the levels after the top's tree, with the extraction's cut resistances and buffers at the partition inputs
     - +0.303 (flat)
     - 0.00
     - +0.091 to +0.099 (flat, fast)
     - n/r
     - n/r
     - n/r
     - clock-balance-1
   * - N4
     - 6e84820
     - both, flat
     - make gds views, flat timing, clock report, partition context check; then sign-off of both levels with --record
     - +0.281 (partition), +0.874 (top), +0.281 (flat)
     - 0.00
     - +0.130, +0.113, +0.107 (fast)
     - 167 (top), 2 (partition)
     - 0
     - 455,928 um2 (partition), 395,937 um2 (top) of cells
     - clock-balance-1
   * - M4
     - 48d4943
     - both
     - make signoff from a clean checkout: SIGNOFF PASS with the release bars at both levels, own checks, context check and flat timing passed; stopped at the hand-off manifest
     - +0.281 (partition), +0.874 (top), +0.281 (flat)
     - 0.00
     - +0.130, +0.113, +0.107 (fast)
     - 167 (top), 2 (partition)
     - 0
     - 455,928 um2 (partition), 395,937 um2 (top) of cells
     - release-4
   * - M5
     - 7c90f86
     - both
     - make signoff from a clean checkout of Release 1.1: SIGNOFF PASS with the release bars at both levels, own checks, context check, flat timing, hand-off, path records and clock report passed
     - +0.281 (partition), +0.874 (top), +0.281 (flat)
     - 0.00
     - +0.130, +0.113, +0.107 (fast)
     - 167 (top), 2 (partition)
     - 0
     - 455,928 um2 (partition), 395,937 um2 (top) of cells
     - release-4, paths-M5, handoff-manifest-M5
   * - O1
     - 4e80993 (working trees of its variants)
     - both
     - global route of each variant of the power grid's via stacks, the antenna diodes, hub register placement and layers of the reference streams; some to the final database
     - n/r
     - n/r
     - n/r
     - 167 to 0 (top), 2 to 0 (partition)
     - 0 where routed
     - n/r
     - closure-3
   * - O2
     - 49fea9a
     - both, flat
     - make gds views pictures, then sign-off of the partition in a whole run (SIGNOFF PASS) and of the top with the checks behind its figures (make record), flat timing, partition context and top layout checks
     - +0.286 (partition), +0.942 (top), +0.285 (flat)
     - 0.00
     - +0.115, +0.069, +0.068 (fast)
     - 0 (top), 0 (partition)
     - 0
     - 456,149 um2 (partition), 391,978 um2 (top) of cells
     - closure-3
   * - M6
     - a1b07f0
     - both
     - make signoff from a clean checkout of Release 1.1: SIGNOFF PASS with the release bars at both levels, own checks, context check, flat timing, hand-off, path records and clock report passed; no global route overflow at either level
     - +0.286 (partition), +0.942 (top), +0.285 (flat)
     - 0.00
     - +0.115, +0.069, +0.068 (fast)
     - 0 (top), 0 (partition)
     - 0
     - 456,149 um2 (partition), 391,978 um2 (top) of cells
     - release-5, paths-M6, handoff-manifest-M6
   * - X1
     - a1b07f0 layout (run M6), benches with ``+known_data``
     - both, final netlists
     - four-state simulation of the final netlists: the partition passes with its data inputs at zero, the top fails on ``scan_out[6]`` until the first carrier beat, and no other output is unknown
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - four-state-1
   * - D1
     - a1b07f0 layout (run M6), density configurations of this record
     - both
     - sign-off's DRC with the kit's density rules on the unfilled GDS: 12 density rules fail at each level, every other rule passes
     - n/r
     - n/r
     - n/r
     - n/r
     - 12 rules (top), 12 rules (partition), all density
     - n/r
     - density-1
   * - K1
     - 85614af (ECO on the layout of run O2)
     - top, patched (``mimetite_clip_flag``)
     - the clip flag ECO wired into 40 of the top's 340 spare cells and routed; sign-off of ``signoff/mimetite_clip_flag.toml`` with the release bars, the ECO's own checks, paths of the patch, flat timing and hand-off; record check failed for want of a row
     - +0.915 (top), +0.999 (patch), +0.285 (flat)
     - 0.00
     - +0.069 (top), +0.130 (patch), +0.068 (flat), fast
     - n/r (incremental route of 105 nets)
     - 0
     - 391,978 um2 (top) of cells; 0 base-layer cells added, removed, moved or resized
     - eco-1
   * - M7
     - 85614af
     - both, patched top
     - make signoff from a clean checkout of the first Release 1.2 candidate: SIGNOFF PASS with the release bars for ``amp_model`` and ``mimetite``; ``mimetite_clip_flag`` passed 31 checks and failed the record check (``port_rate_msps`` missing from the committed row), so the ECO's later steps did not run
     - +0.286 (partition), +0.942 (top), +0.915 (patched top)
     - 0.00
     - +0.115, +0.069, +0.069 (fast)
     - 0 (top), 0 (partition)
     - 0
     - 456,149 um2 (partition), 391,978 um2 (top), 391,978 um2 (patched top) of cells
     - README, Release 1.2
   * - D2
     - 0abe937 configuration, layout of run K1
     - top, patched (``mimetite_clip_flag``)
     - sign-off's DRC with the kit's density rules on the unfilled GDS of the patched top: the same 12 density rules fail as in run D1, each marker within 0.1 point of its Release 1.1 figure; every other rule passes
     - n/r
     - n/r
     - n/r
     - n/r
     - 12 rules, all density
     - n/r
     - density-2
   * - M8
     - 0abe937
     - both, patched top
     - make signoff from a clean checkout of Release 1.2: SIGNOFF PASS with the release bars for ``amp_model``, ``mimetite`` and ``mimetite_clip_flag``; own checks of both tops, context check, flat timing of both tops, both hand-offs, path and clock records passed; final DEFs and the patched GDS byte for byte those of runs O2 and K1
     - +0.286 (partition), +0.942 (top), +0.915 (patched top), +0.285 (flat)
     - 0.00
     - +0.115, +0.069, +0.069, +0.068 (fast)
     - 0 (top), 0 (partition)
     - 0
     - 456,149 um2 (partition), 391,978 um2 (top and patched top) of cells
     - release-6, paths-M8, handoff-manifest-M8
   * - F1
     - ee8f348 (layouts of Release 1.2)
     - both
     - fill trials: free area outside cells, Activ with the kit's and larger squares, Metal2 at four distances, and the flow's density fill in the layout tool, which leaves Metal2 at 17.5%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - fill-1
   * - F2
     - 20e5559 to 9c5423e (layouts of Release 1.2)
     - both, patched top
     - fill stage on both levels; sign-off with the release bars on both filled levels, the top's DRC with the density rules; partition density run fails on TM2.c alone; the fill's timing effect and flat timing with fill
     - +0.286 (partition), +0.915 (patched top); with fill +0.181, +0.667, +0.180 (flat)
     - 0.00
     - +0.115, +0.069 (fast); with fill +0.110 (flat)
     - n/r
     - 0 at the top with density rules; TM2.c at the partition alone
     - n/r
     - fill-2
   * - M10
     - 059bcb9
     - both, patched top
     - make signoff from a clean checkout of Release 1.3: SIGNOFF PASS with the release bars for ``amp_model`` and ``mimetite_clip_flag`` on their filled GDS, the top's DRC with the kit's density rules over the whole block, and ``mimetite``; the partition's density run fails on its pending TM2.c alone; own checks, flat timing, hand-offs, records, the fill's timing bound and flat timing with fill passed
     - +0.286 (partition), +0.942 (top), +0.915 (patched top), +0.285 (flat); with fill +0.181, +0.667, +0.180 (flat)
     - 0.00
     - +0.115, +0.069, +0.069, +0.068 (fast); with fill +0.110 (flat)
     - 0 (top), 0 (partition)
     - 0, density rules included at the top
     - 456,149 um2 (partition), 391,978 um2 (top and patched top) of cells
     - release-7, fill-2, handoff-manifest-M10
   * - A1
     - 679a106 (RTL of Release 1.3)
     - both, patched top
     - synthesis only: every unit alone, each level's own logic and each level whole; trials of the synthesis settings on the partition and its array
     - +0.078 (partition), -0.155 (top), -0.133 (patched top), by the synthesis estimate
     - n/r
     - n/r
     - n/r
     - n/r
     - 383,023 um2 (partition), 274,354 um2 (top), 275,047 um2 (patched top) of cells at synthesis
     - area-1
   * - F4
     - f1eac0a to 5399aaa
     - amp_model (local build at six threads); mimetite stopped
     - partition routed and filled with rectangles and the clock keep-out on three layers; routed timing with Via3 at 0.68 and 20 ohm; the fill's timing bound and the density DRC, which fails on its pending TM2.c alone; the top stopped at the global route check
     - +0.300 (partition, sign-off); with fill +0.181
     - 0.00
     - +0.135 (fast); with fill +0.139
     - 0 (partition), 1 (top)
     - TM2.c alone (pending), density rules included
     - n/r
     - fill-3
   * - A2
     - 152aa02 with one file changed at a time
     - amp_model and two of its units
     - synthesis only: the array with the sum on the basis side, the updater with three real products, the partition without the tap line's operand register, the array at high effort and at longer periods; none kept
     - +0.07 (array), +0.06 (updater), +0.01 (partition), by the synthesis estimate
     - n/r
     - n/r
     - n/r
     - n/r
     - 191,225 against 191,264 um2 (array), 38,659 against 39,756 um2 (updater), 439,346 against 432,511 um2 (partition)
     - area-2
   * - U1
     - 29d5037 to dcac64c, outline settings changed
     - both
     - partition outlines through placement and global route, two routed; top dies of 3,013.44 and 2,988.0 by 1,994.58 um through global route; none smaller than Release 1.3's kept
     - +0.32 to +0.35 (routed partitions, flow's estimate)
     - 0.00
     - +0.10 (top, global route)
     - partition 0 to 10; top 363 to 3,247
     - 0 (routed partitions)
     - 496,185 to 505,327 um2 placed (partition with SRAM)
     - outline-1
   * - V1
     - 84ca64e, 99b4790
     - both
     - partition with its core moved out, routed and signed off whole (29 checks passed, ``rebuilt`` after the views were renewed), then its density DRC failed AFil.g, M2.j and M3.j; the top stopped before detailed routing in seven builds of its global route
     - +0.296 (partition, sign-off); top +0.58 to +0.87 at global route
     - 0.00
     - +0.113 (partition, fast); top +0.100 at global route
     - partition 0; top 1 to 181
     - 0 (partition)
     - 454,772 um2 (partition cells)
     - layout-1
   * - V2
     - cf4b2b3, 70ae890
     - amp_model
     - partition on Release 1.3's core routed; whole sign-off SIGNOFF PASS (30 checks, ``rebuilt`` again after the views were renewed); density DRC fails the pending TM2.c alone; the top's global route with it ended 3 tracks over
     - +0.300 (sign-off)
     - 0.00
     - +0.135 (fast)
     - 0 (partition); top 3
     - 0, density rules included (TM2.c pending)
     - 456,162 um2 (partition cells)
     - layout-1
   * - J1
     - 9f9ce7f on the layout of 2da8d53, and a scratch top
     - amp_model, scratch top
     - audit of the own checks; the fill's timing bound now fails on a negative slack, passed on the partition and on a scratch top whose detailed route started 3 tracks over, failed on copies of the constraints with a tightened clock
     - +0.300 (partition), +0.978 (scratch top), sign-off; with fill +0.181, +0.844
     - 0.00
     - +0.135, +0.115 (fast); with fill +0.139, +0.128
     - 0 (partition); scratch top 3
     - n/r
     - n/r
     - checks-1
   * - H1
     - 987232d on the layout of main, and a scratch top
     - both, flat
     - flat timing that fails on negative slack, missing paths, electrical violators and missed budgets of both modes; first pass missed the shift budget of ``scan_in`` (the top's lockup latch and tester pin), which became 30 ns; second pass met every session and 88 of 88 rows, on a scratch top whose detailed route started 3 tracks over; each judgement failed on a bad input
     - +0.299 (flat, func); +1.167 (shift)
     - 0.00
     - +0.115 (flat, fast)
     - scratch top 3
     - n/r
     - n/r
     - flat-timing-3
