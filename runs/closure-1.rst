=============================
Partition setup at its cause
=============================

Sign-off run S3 closed ``amp_model`` at +0.071 ns of setup at the slow corner in mode ``func``. The
five worst paths all ran from ``u_tap_line.taps_slot_b`` into ``u_mac_array.real_stage[0]``, the
real part of the first group of products.

.. code-block:: text

   Startpoint: u_tap_line.taps_slot_b$_DFF_PP0_
   Endpoint: u_mac_array.real_stage[0][26]$_DFF_PP0_
       0.3821    2.4193 ^ u_tap_line.taps_slot_b$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       0.1016    2.5209 v _30414_/Y (sg13g2_inv_4)
       ...        (nine inverters, fanout 2 to 8)
       0.0615    3.1396 v _30323_/Y (sg13g2_inv_2)
       ...        (operand multiplexer and the operand's fanout)
       0.3163    4.2702 ^ rebuffer6348/X (sg13g2_buf_1)
       ...        (multiplier and partial-sum adder, 26 cells)
       0.1531    8.7302 v _59892_/Y (sg13g2_xnor2_1)
                  0.0713   slack (MET)

Split of the path
=================

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
   * - launch clock, against the capture clock
     - 0.25 later (2.037 against 1.784, less 0.069 of pessimism removed)
   * - clock to output of ``taps_slot_b``
     - 0.38
   * - the select's buffer tree, nine inverters to 144 multiplexers
     - 0.72
   * - operand multiplexer and the operand bit's fanout to the products
     - 1.13
   * - multiplier and partial-sum adder
     - 4.46

The multiplier's own logic is the largest part, but it is the array's work and its depth is set by
the operand widths. The select and the multiplexer behind it, 1.85 ns together, sat on every path
from the tap lines. The same multiplexer also carried the forward taps' paths (+0.10 ns), whose launch
registers sit behind the forward line's clock gate and were clocked 0.38 ns after the capture
registers.

Fix
===

The tap line now registers the array's operands one cycle ahead: in the cycle in which a slot's
basis sample shifts into its line, the operand register loads the shifted line of that slot (commit
c883cbf). The select then acts on the register's input, where it has a whole cycle, and the array's
multipliers start from registers. The operand register replaces the multiplexer in the same cycle, so
the carrier-to-port latency and the LMS latency are unchanged. It adds 144 registers to the
partition. The partition bench, coverage and mutants gave the same results as before, with the same
two survivors.

With the operands registered, the worst path ran from a coefficient register
(``u_mac_array.g_coefficient[1].value_sum[16]``, the sign bit of a weight) and read +0.31 ns in the
flow but +0.13 ns at sign-off. The flow's routed repair extracts with the kit's nominal rules, while
sign-off's slow corner takes 12% more capacitance, and on this path's weakly driven operand nets
(100 to 126 fF on an ``inv_2`` and a ``nand2b_1``) that was worth 0.21 ns, 0.08 ns of it on the
launch clock. The routed repair now counts the 12% on nets near its target (commit a6fa0d6).

.. list-table::
   :header-rows: 1

   * - Run, build
     - Flow, routed (ns)
     - Sign-off, slow corner, func (ns)
     - Worst path starts at
   * - run S3 (a417700)
     - +0.20
     - +0.071
     - ``u_tap_line.taps_slot_b``
   * - T1, operands registered
     - +0.23
     - +0.119
     - ``g_coefficient[1].value_sum[16]``
   * - T2, operands registered, repair target 0.3 ns at nominal capacitance
     - +0.31
     - +0.133
     - ``g_coefficient[1].value_sum[16]``
   * - T3, operands registered, repair counts sign-off's capacitance
     - +0.34
     - +0.409
     - ``g_coefficient[1].value_sum[16]``

Run T2 was a trial of a higher repair target alone. It was dropped, because the repair judged the
path by the wrong capacitance and left it untouched. T1 and T2 were judged with the sign-off
command's parasitics, corners and slack checks alone. T3 ran the whole sign-off of both levels under a
scratch configuration name; its layout is the one committed in cca4670, and the release run M2 gives
the figures of record. At the top, T3 read +0.707 ns of setup and +0.109 ns of
hold.
