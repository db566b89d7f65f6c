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
