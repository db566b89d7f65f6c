=====================================================
K1: the clip flag ECO on the routed top of Release 1.1
=====================================================

Run K1 built the clip flag change of Release 1.2 as a metal-only ECO on the routed top of Release
1.1, in the local build of that release (run O2, whose final DEFs are those of release run M6).
``make gds-mimetite_clip_flag synth-mimetite_clip_flag`` applied ``eco/clip_flag.patch`` to a copy
of the sources, synthesized the patched RTL, and ran ``eco/clip_flag.tcl`` on the top's
``6_final.odb``, then the flow's final step and the GDS merge. The script took under a minute at 8 threads,
the detailed route of the patch a few seconds of it, in three passes (6 violations, then 0). The sign-off
command ran on ``signoff/mimetite_clip_flag.toml`` twice: once with the release bars (layout, timing,
DRC and LVS, before the patched testbench was in), and once with the patched testbench in place and
``--record`` (every check but DRC, which the first run gives). The partition was not touched, and
its views and sign-off run are those of run O2.

Patch
=====

``make eco-taps`` found the nets that the patch taps in the frozen netlist. Each combiner's
saturation has an inverted select for each limit of each component (``_01931_``, ``_01920_``,
``_01867_`` and ``_01857_`` in the north combiner, ``_01495_``, ``_01474_``, ``_01422_`` and
``_01413_`` in the south one), and the register block has the inverted write enable of each shift
register (``_08134_``, ``_01988_``, ``_08129_``, ``_01983_``), the access strobe (``_00858_``), the
shift registers' address decode (``_01973_``) and the input of bit 2 of the read data register
(``_14275_``). The combiners' ``sum_valid`` and ``sum_phase`` registers, a copy of the inverted write
data bit 2 (``net4129``) and the address bits (``net6075``, ``u_ring_head.u_bridge.bus_address[1]``)
complete the inputs. Every tapped net keeps at most eight loads.

The patch used 40 of the top's 340 spare cells and none of the partitions':

.. list-table::
   :header-rows: 1

   * - Region
     - Flops
     - Muxes
     - Gates
     - Inverters
     - Buffers
     - Used
     - Left
   * - strip east of the SRAM column (clusters 0 to 6 of 13)
     - 4
     - 3
     - 20
     - 2
     - 5
     - 34
     - 96
   * - hub (clusters 0, 3, 5 and 7 of 9)
     - 0
     - 4
     - 0
     - 0
     - 0
     - 4
     - 86
   * - ring registers (cluster 2 of 4)
     - 0
     - 0
     - 1
     - 1
     - 0
     - 2
     - 38
   * - output and reference registers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 80
   * - top, all regions
     - 4
     - 7
     - 21
     - 3
     - 5
     - 40
     - 300

The gates are 7 ``sg13g2_nand2_2``, 8 ``sg13g2_nor2_2``, 2 ``sg13g2_a21oi_2`` and 4
``sg13g2_o21ai_1``. Every leaf of ``clk`` next to the register block already drove eight flops, so
each flag flop took its cluster's buffer as a new leaf, fed from the net that feeds the nearest
leaf's buffer:

.. list-table::
   :header-rows: 1

   * - Port
     - Flag flop
     - New leaf fed from, beside
     - Clock arrival, slow (ns), flag and leaf beside
     - Reset net
   * - 0
     - ``spare_column_strip_5_0_flop``
     - ``clknet_8_32__f_clk_tap``, ``clknet_leaf_229_clk_tap``
     - 2.009, 2.002
     - ``net5804``
   * - 1
     - ``spare_column_strip_1_0_flop``
     - ``clknet_8_25__f_clk_tap``, ``clknet_leaf_182_clk_tap``
     - 1.991, 2.030
     - ``net6342``
   * - 2
     - ``spare_column_strip_4_0_flop``
     - ``clknet_8_32__f_clk_tap``, ``clknet_leaf_226_clk_tap``
     - 2.008, 2.009
     - ``net7534``
   * - 3
     - ``spare_column_strip_2_0_flop``
     - ``clknet_8_30__f_clk_tap``, ``clknet_leaf_215_clk_tap``
     - 2.025, 2.062
     - ``net6271``

A first version of the script took the nearest net named ``clknet_leaf_*`` with room for a sink.
Its path report showed such a net driving further clock buffers (``clknet_leaf_10_clk_tap``), so the
flags sat 0.5 ns early in the tree, and a second version took leaves that drive flip-flops alone,
which were then 400 to 600 um away. The script now builds the new leaf instead.

Results
=======

The ``[frozen]`` check held ``base_layers``, ``pins``, ``pin_order`` and ``outline`` to the copy of
Release 1.1's routed top, with 0 changes each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 105 (102 that the script unrouted, 3 that the router moved)

Worst paths, with sign-off's parasitics and constraints (``make eco-paths``). Elsewhere means the
register paths that end at neither a flag nor bit 2 of the read data register, in the patched top and
the same paths in the frozen top:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Through the patch (ns)
     - Elsewhere, 1.1 / 1.2 (ns)
   * - ``func``, slow, setup
     - +0.999, ``u_ring_head.u_bridge.bus_address[1]`` to ``u_registers.bus_read_data[2]``
     - +0.942 / +0.942
   * - ``func``, fast, hold
     - +0.130, ``spare_column_strip_4_0_flop`` to itself
     - +0.068 / +0.069
   * - ``shift``, slow, setup
     - +33.481, the same read path
     - +5.752 / +5.752
   * - ``shift``, fast, hold
     - +0.130, the same flag loop
     - +0.068 / +0.069

The patch's worst path is the frozen read path of bit 2, which reached the register with 1.546 ns to
spare in Release 1.1. A first placement of the read select at the ring registers' cluster loaded the
bus address registers with long wires and left +0.557 ns. The select now stands beside the address
registers, address bit 0 is buffered, and the join is a NOR and an inverter beside the read data
register, which leaves +0.999 ns.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Release 1.1 top (M6)
     - Patched top (K1)
   * - sign-off setup / hold slack (ns)
     - +0.942 / +0.069
     - +0.915 / +0.069
   * - flat timing, ``func`` slow setup / fast hold, ``shift`` slow setup (ns)
     - +0.285 / +0.068, +0.944
     - +0.285 / +0.068, +0.913
   * - port budget rows met
     - 40 of 40
     - 40 of 40
   * - power (mW)
     - 205.81
     - 205.93
   * - cells synthesized, placed cell area (um2)
     - 17,408, 391,978
     - 17,449, 391,978
   * - throughput, latency (top bench)
     - 2.0 cycles a port sample, 25 cycles
     - 2.0 cycles a port sample, 25 cycles

Every other check of the sign-off command passed in one of the two runs: DRC with the kit's main
rules (the release run leaves the extra rules out above 10,000 cells), LVS, antenna, equivalence with
the synthesized patched RTL, the RTL check (336 of 11,374 points on random cycles, the multipliers,
as in Release 1.1), crossings, clocks, electrical, and the patched testbench with its coverage,
mutants and gate-level runs on the synthesized and the final netlist. The survivors are the three of
``tb/mutants.rst``. The project's checks of the patched top passed: the top layout check (7 checks),
current density (worst segment a TopMetal2 strap at 0.026 of its limit), the scan shift simulation
on the final database with Release 1.1's chain reports, and the four-state reset run of the patched
RTL.

The new directed test, ``mimetite_tb +test=clip_flag``, ran once on the RTL of Release 1.1 and
failed there with 118 errors, the first of them::

    ERROR at 12815.292 ns, clk cycle 1705, ring cycle 320: node 0 read of 0018: expected 00000004, got 00000000

Not run: the kit's density rules (run D1 gives them for the frozen layout; the patch adds 100 nets
of wire), DRC with the extra rules, and a scan test of the flags, which are on no chain.
