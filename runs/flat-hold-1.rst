=========================================
F3: flat hold at the top's input ports
=========================================

Run F3 timed the routed levels of release run M2 (commit 863489a) flat again, as ``make flat-timing``
does, after a fix to ``flow/flat_timing.tcl``. In run M2 the worst flat hold path at the fast corner
ran from ``car_data[13]`` into ``u_lane0.sample[13]``, a carrier input register of the top, with
+0.044 ns. The top's own sign-off gives the same path +0.144 ns. The path crosses no partition, so
both should time the same circuit.

Cause
=====

The two reports of the path (``report_checks -path_delay min -format full_clock_expanded -fields
{slew cap input_pins} -digits 4``) agree to 0.1 ps in every cell delay, slew, load and capture clock
arrival. Both read the same extracted parasitics (sign-off's SPEF files, already scaled to the
corner), the same 5% derates and the same ``sg13g2_buf_4`` driver on the port. They differ only in
where the input delay starts:

.. code-block:: text

   flat, run M2
       0.8579 ^ u_lane2.u_ram.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
       0.8579 ^ input external delay
       1.0608   data arrival time
       0.0445   slack (MET)

   top's sign-off, run M2
       0.9578 ^ u_table1.captured[28]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.9578 ^ input external delay
       1.1606   data arrival time
       0.1440   slack (MET)

The top's constraints count every port delay from the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's sign-off that mean is taken over the top's own registers, without
the SRAMs and the partitions, and comes to 1.008 ns. The flat design is linked from Liberty alone,
so no SRAM counts as a macro there, and the partitions' registers are registers of the design. The
mean then ran over 10,657 clock pins, 8,052 of them inside the partitions and 15 on SRAMs, fell to
0.914 ns, and the nearest pin was an SRAM clock pin. Every port delay of the top therefore started
0.100 ns early at the fast corner, 0.151 ns at the typical and 0.254 ns at the slow one. Flat timing
was wrong: it held the top's ports to a different environment from the one that its constraints
state, which made input hold and output setup pessimistic and input setup and output hold optimistic.

Fix
===

Once the constraints have sourced the helper, ``flow/flat_timing.tcl`` replaces its
``at_mean_arrival`` with one that takes the nearest of the top's own rising-edge registers, those
outside the partitions and without memories, macros and clock gates (2,590 of them), and logs its
choice. A session stops when the constraints ask for ``at_mean_arrival`` and the top's references
were not taken. That stop was seen once with the helper's file name changed in a copy of the script,
and the session ended with exit code 1. The partitions' mean arrivals in the budget table now use
the same list of registers, which leaves the partition's own SRAM out as well. That moved them by
0.2 ps at most and changed six cells of the table in the third decimal.

Results
=======

Figures are in ns, for mode ``func`` unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's sign-off (M2)
     - Flat, run M2
     - Flat, run F3
   * - Hold into ``u_lane0.sample[13]``, fast
     - +0.144
     - +0.044
     - +0.144
   * - Hold into ``u_lane0.sample[13]``, typical
     - +0.274
     - +0.123
     - +0.274
   * - Hold into ``u_lane0.sample[13]``, slow
     - +0.504
     - +0.250
     - +0.504
   * - Setup into ``u_lane0.sample[13]``, fast
     - +3.432
     - +3.543
     - +3.432
   * - Worst hold, fast, slow (both modes)
     - +0.109, +0.309
     - +0.044, +0.179
     - +0.109, +0.309
   * - Worst setup, slow (``func``, ``shift``)
     - +0.707, +0.865 (top alone)
     - +0.408, +0.864
     - +0.408, +0.864
   * - Budget rows met
     - n/r
     - 40 of 40
     - 40 of 40

The worst flat hold is now the top's own worst, ``u_lane5.u_ram.u_macro/B_ADDR[1]`` at +0.109 ns.
The worst flat setup is unchanged and lies inside a partition. Slew, capacitance, fanout and
parasitic annotation are the same as in run M2.

Not checked or still open
=========================

- Output delays. Flat timing runs in the router's timer, which captures an output at the late
  arrival of the reference register's clock for hold and at the early one for setup, and credits the
  common clock path. Sign-off's timer does the reverse, without that credit. Flat, ``out_data[55]``
  holds by +0.144 ns against +0.213 ns at the top's sign-off, and ``scan_out[6]`` sets up by
  +2.861 ns against +2.930 ns. Flat is the more pessimistic of the two, and this was left as it is.
- The reference register differs from sign-off's (``u_registers.delay_registers[2].delay_value[2]``
  against ``u_table1.captured[28]`` at the fast corner). Sign-off also counts the top's 16 scan
  lockup latches, the two means differ by 0.1 ps, and the two references lie 0.014 ps apart.
- Paths from the top's scan inputs into a partition are timed at the partition's pin in the top's
  sign-off and at its first register flat, so their figures are not comparable.
- Runs F1 and F2 read the constraints in the same way, and their figures at the top's ports were
  not timed again.
