=====================================
F2: flat timing across both levels
=====================================

Run F2 timed the routed levels of run S3 (commit a417700) flat, as run F1 did: the top's final
netlist with each of ``u_amp0`` to ``u_amp3`` replaced by the partition's final netlist, the
parasitics that the sign-off command extracts for each level (the partition's read with ``-path`` for
each placement), and the top's constraints of each mode, each mode and corner in a session of its
own (``make flat-timing``). The top now has the clock trunks down the vertical channel.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Worst path
   * - func, slow
     - +0.071
     - 0
     - +0.297
     - setup inside ``u_amp2``, into ``u_mac_array.real_stage[0][26]``
   * - func, typical
     - +1.939
     - 0
     - +0.163
     -
   * - func, fast
     - +2.542
     - 0
     - +0.069
     - hold from ``car_valid`` into the top's ``u_ingest.beat_phase[0]``
   * - shift, slow
     - +1.085
     - 0
     - +0.297
     - setup from ``rst_n`` into ``u_amp3``, under its 7.518 ns bound
   * - shift, typical
     - +3.590
     - 0
     - +0.163
     -
   * - shift, fast
     - +5.007
     - 0
     - +0.069
     - as in ``func``

The worst setup path is inside a partition and equals the partition's own sign-off figure (+0.071
ns). Flat timing found no fanout, slew or capacitance violation; run F1's miss, 10 gates on
``u_amp3/ring_out_valid``, is gone, since the top's constraints now set the fanout limit and repair
buffers the net. 272 drivers have no parasitics, all of them SRAM output pins inside the partitions,
which the SRAMs' Liberty models drive.

Partition port budgets in the four placed contexts
==================================================

The table is written by ``make flat-timing`` (``flow/flat_timing.tcl``). Shares are in ns after the
mean clock arrival at the registers of the placement, for the worst bit of each port, and each stands
beside its budget. They come from setup paths at the slow corner. Earliest is the first arrival at
the pin at the fast corner, after the same mean, and must not be negative, since both levels take a
minimum delay of zero. Setup and hold are the flat slacks of the worst paths through the port.

==================== =========== ================ ================ ========== ========== ========== ========
Port                 Placement   Top share        Partition share  Earliest   Setup      Hold       Result
==================== =========== ================ ================ ========== ========== ========== ========
``in_data``          ``u_amp0``  1.788 / 3.600    1.139 / 3.688    0.257      4.490      0.461      met
``in_data``          ``u_amp1``  1.748 / 3.600    1.123 / 3.688    0.253      4.497      0.456      met
``in_data``          ``u_amp2``  2.086 / 3.600    1.140 / 3.688    0.252      4.172      0.470      met
``in_data``          ``u_amp3``  1.639 / 3.600    1.127 / 3.688    0.262      4.610      0.470      met
``in_valid``         ``u_amp0``  1.284 / 3.600    1.034 / 3.688    0.287      5.008      0.551      met
``in_valid``         ``u_amp1``  1.286 / 3.600    1.033 / 3.688    0.286      5.006      0.550      met
``in_valid``         ``u_amp2``  1.218 / 3.600    1.025 / 3.688    0.266      5.083      0.527      met
``in_valid``         ``u_amp3``  1.245 / 3.600    1.032 / 3.688    0.272      5.049      0.535      met
``ref_data``         ``u_amp0``  0.894 / 3.600    1.355 / 3.688    0.162      5.119      0.387      met
``ref_data``         ``u_amp1``  0.797 / 3.600    1.370 / 3.688    0.159      5.225      0.402      met
``ref_data``         ``u_amp2``  0.962 / 3.600    1.387 / 3.688    0.192      5.016      0.439      met
``ref_data``         ``u_amp3``  0.830 / 3.600    1.364 / 3.688    0.158      5.146      0.411      met
``ref_valid``        ``u_amp0``  0.807 / 3.600    1.088 / 3.688    0.180      5.431      0.408      met
``ref_valid``        ``u_amp1``  0.800 / 3.600    1.083 / 3.688    0.179      5.442      0.405      met
``ref_valid``        ``u_amp2``  0.834 / 3.600    1.099 / 3.688    0.189      5.393      0.420      met
``ref_valid``        ``u_amp3``  0.804 / 3.600    1.082 / 3.688    0.182      5.440      0.408      met
``out_data``         ``u_amp0``  1.730 / 3.600    1.080 / 3.688    0.213      4.612      0.536      met
``out_data``         ``u_amp1``  1.808 / 3.600    0.992 / 3.688    0.183      4.672      0.546      met
``out_data``         ``u_amp2``  1.490 / 3.600    1.245 / 3.688    0.210      4.665      0.477      met
``out_data``         ``u_amp3``  1.523 / 3.600    1.321 / 3.688    0.252      4.619      0.494      met
``out_valid``        ``u_amp0``  1.376 / 3.600    1.084 / 3.688    0.302      4.865      0.527      met
``out_valid``        ``u_amp1``  1.653 / 3.600    0.940 / 3.688    0.255      4.732      0.494      met
``out_valid``        ``u_amp2``  1.399 / 3.600    1.129 / 3.688    0.298      4.798      0.563      met
``out_valid``        ``u_amp3``  1.229 / 3.600    1.251 / 3.688    0.310      4.845      0.566      met
``ring_in_valid``    ``u_amp0``  1.049 / 30.000   3.270 / 9.770    0.264      35.490     0.477      met
``ring_in_valid``    ``u_amp1``  1.276 / 30.000   3.300 / 9.770    0.346      35.240     0.570      met
``ring_in_valid``    ``u_amp2``  1.322 / 30.000   3.311 / 9.770    0.361      35.190     0.589      met
``ring_in_valid``    ``u_amp3``  1.278 / 30.000   3.302 / 9.770    0.345      35.240     0.569      met
``ring_in_data``     ``u_amp0``  1.203 / 30.000   3.304 / 9.770    0.205      35.470     0.478      met
``ring_in_data``     ``u_amp1``  1.782 / 30.000   3.353 / 9.770    0.351      35.060     0.663      met
``ring_in_data``     ``u_amp2``  1.853 / 30.000   3.366 / 9.770    0.361      34.940     0.685      met
``ring_in_data``     ``u_amp3``  1.758 / 30.000   3.373 / 9.770    0.345      34.980     0.662      met
``ring_out_valid``   ``u_amp0``  3.313 / 30.000   1.264 / 9.770    0.337      35.240     0.570      met
``ring_out_valid``   ``u_amp1``  3.333 / 30.000   1.300 / 9.770    0.344      35.190     0.589      met
``ring_out_valid``   ``u_amp2``  3.314 / 30.000   1.267 / 9.770    0.337      35.240     0.569      met
``ring_out_valid``   ``u_amp3``  2.130 / 30.000   1.180 / 9.770    0.316      36.500     0.456      met
``ring_out_data``    ``u_amp0``  3.362 / 30.000   1.768 / 9.770    0.345      35.060     0.663      met
``ring_out_data``    ``u_amp1``  3.395 / 30.000   1.821 / 9.770    0.345      34.940     0.685      met
``ring_out_data``    ``u_amp2``  3.394 / 30.000   1.746 / 9.770    0.340      34.980     0.662      met
``ring_out_data``    ``u_amp3``  0.841 / 30.000   1.770 / 9.770    0.319      37.220     0.484      met
==================== =========== ================ ================ ========== ========== ========== ========

Every budget holds in all four placements. Against run F1 the top's shares of ``in_data`` grew by up
to 0.39 ns, because the top's registers now sit 2.1 ns after the clock pin and the partitions' 2.0 to
2.3 ns, where both stood near 3.8 ns before. The thinnest earliest arrival is 0.158 ns
(``ref_data`` at ``u_amp3``), against 0.030 ns in run F1. Not tabulated: the partitions' scan ports,
and the shift-mode shares against their 20 ns budgets (timed in the shift rows above). The typical
rows were timed on the same builds once ``make flat-timing`` took the typical corner too; the slow and
fast rows of that second pass were the same to the picosecond.
