=====================================
F1: flat timing across both levels
=====================================

Run F1 timed the routed levels of run R1 flat: the top's final netlist with each of ``u_amp0`` to
``u_amp3`` replaced by the partition's final netlist, the parasitics that the sign-off command extracts
for each level (the partition's read with ``-path`` for each placement), and the top's constraints of
each mode. Each mode and corner ran in a session of its own (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Worst setup path
   * - func, slow
     - +0.062
     - 0
     - +0.344
     - inside each partition, into ``u_mac_array.real_stage[0][29]``
   * - func, fast
     - +2.425
     - 0
     - +0.119
     - worst hold at the top's ``scan_lockup_8_0/D``
   * - shift, slow
     - +1.070
     - 0
     - +0.344
     - ``u_amp3`` sweep clock gate
   * - shift, fast
     - +4.956
     - 0
     - +0.119
     -

Each level timed alone gives the same worst paths, so the partition's views do not hide a flat miss.

One miss shows only in flat timing: ``u_amp3/ring_out_valid`` drives 10 gates of the ring tail at the
top, over the kit's fanout limit of 8. Neither level's own sign-off sees this net whole. It stays open.

Partition port budgets in the four placed contexts
==================================================

Shares are in ns after the mean clock arrival at the registers of the placement, for the worst
bit of each port, and each stands beside its budget. They come from setup paths at the slow corner.
Earliest is the first arrival at the pin at the fast corner, after the same mean, and must not be
negative, since both levels take a minimum delay of zero. Setup and hold are the flat slacks of the
worst paths through the port. The top share of a ring port runs to or from the neighbouring node,
so between partitions it holds that placement's share as well. The wire that crosses the pin is
shared between the levels in proportion to its Elmore delays.

==================== =========== ================ ================ ========== ========== ========== ========
Port                 Placement   Top share        Partition share  Earliest   Setup      Hold       Result
==================== =========== ================ ================ ========== ========== ========== ========
``in_data``          ``u_amp0``  1.501 / 3.600    1.190 / 3.688    0.122      4.896      0.352      met
``in_data``          ``u_amp1``  1.532 / 3.600    1.190 / 3.688    0.141      4.812      0.382      met
``in_data``          ``u_amp2``  1.700 / 3.600    1.182 / 3.688    0.170      4.624      0.399      met
``in_data``          ``u_amp3``  1.725 / 3.600    1.180 / 3.688    0.170      4.608      0.411      met
``in_valid``         ``u_amp0``  1.221 / 3.600    1.164 / 3.688    0.184      5.110      0.454      met
``in_valid``         ``u_amp1``  1.170 / 3.600    1.159 / 3.688    0.172      5.180      0.446      met
``in_valid``         ``u_amp2``  1.219 / 3.600    1.161 / 3.688    0.182      5.115      0.452      met
``in_valid``         ``u_amp3``  1.184 / 3.600    1.156 / 3.688    0.172      5.168      0.446      met
``ref_data``         ``u_amp0``  0.841 / 3.600    1.400 / 3.688    0.041      5.334      0.290      met
``ref_data``         ``u_amp1``  0.799 / 3.600    1.378 / 3.688    0.030      5.450      0.278      met
``ref_data``         ``u_amp2``  0.950 / 3.600    1.402 / 3.688    0.094      5.269      0.355      met
``ref_data``         ``u_amp3``  0.749 / 3.600    1.402 / 3.688    0.035      5.366      0.299      met
``ref_valid``        ``u_amp0``  0.749 / 3.600    1.122 / 3.688    0.068      5.624      0.323      met
``ref_valid``        ``u_amp1``  0.784 / 3.600    1.128 / 3.688    0.087      5.597      0.348      met
``ref_valid``        ``u_amp2``  0.800 / 3.600    1.124 / 3.688    0.085      5.571      0.340      met
``ref_valid``        ``u_amp3``  0.678 / 3.600    1.116 / 3.688    0.048      5.713      0.306      met
``out_data``         ``u_amp0``  0.952 / 3.600    1.205 / 3.688    0.187      5.431      0.390      met
``out_data``         ``u_amp1``  1.221 / 3.600    1.256 / 3.688    0.196      5.177      0.399      met
``out_data``         ``u_amp2``  0.906 / 3.600    1.339 / 3.688    0.195      5.340      0.391      met
``out_data``         ``u_amp3``  0.949 / 3.600    1.443 / 3.688    0.208      5.190      0.392      met
``out_valid``        ``u_amp0``  1.058 / 3.600    1.131 / 3.688    0.244      5.327      0.426      met
``out_valid``        ``u_amp1``  1.068 / 3.600    1.197 / 3.688    0.262      5.228      0.446      met
``out_valid``        ``u_amp2``  1.104 / 3.600    1.192 / 3.688    0.260      5.221      0.399      met
``out_valid``        ``u_amp3``  1.186 / 3.600    1.219 / 3.688    0.266      5.090      0.407      met
``ring_in_valid``    ``u_amp0``  0.968 / 30.000   3.556 / 9.770    0.214      35.300     0.467      met
``ring_in_valid``    ``u_amp1``  1.300 / 30.000   3.612 / 9.770    0.338      34.920     0.606      met
``ring_in_valid``    ``u_amp2``  1.306 / 30.000   3.606 / 9.770    0.333      34.920     0.599      met
``ring_in_valid``    ``u_amp3``  1.297 / 30.000   3.613 / 9.770    0.336      34.920     0.603      met
``ring_in_data``     ``u_amp0``  1.247 / 30.000   3.053 / 9.770    0.192      35.660     0.504      met
``ring_in_data``     ``u_amp1``  1.666 / 30.000   3.037 / 9.770    0.326      35.520     0.636      met
``ring_in_data``     ``u_amp2``  1.676 / 30.000   3.059 / 9.770    0.316      35.310     0.623      met
``ring_in_data``     ``u_amp3``  1.654 / 30.000   3.043 / 9.770    0.330      35.430     0.641      met
``ring_out_valid``   ``u_amp0``  3.619 / 30.000   1.293 / 9.770    0.325      34.920     0.606      met
``ring_out_valid``   ``u_amp1``  3.634 / 30.000   1.277 / 9.770    0.321      34.920     0.599      met
``ring_out_valid``   ``u_amp2``  3.613 / 30.000   1.297 / 9.770    0.327      34.920     0.603      met
``ring_out_valid``   ``u_amp3``  1.532 / 30.000   1.468 / 9.770    0.375      36.830     0.559      met
``ring_out_data``    ``u_amp0``  3.043 / 30.000   1.667 / 9.770    0.313      35.520     0.636      met
``ring_out_data``    ``u_amp1``  3.113 / 30.000   1.653 / 9.770    0.305      35.310     0.623      met
``ring_out_data``    ``u_amp2``  3.054 / 30.000   1.657 / 9.770    0.318      35.430     0.641      met
``ring_out_data``    ``u_amp3``  0.891 / 30.000   1.632 / 9.770    0.296      37.350     0.495      met
==================== =========== ================ ================ ========== ========== ========== ========

Every budget holds. The thinnest margin is the earliest arrival of ``ref_data`` at ``u_amp1`` at the
fast corner, 0.030 ns after the partition's mean clock, which must stay positive since both levels take
a minimum delay of zero. The split of the pin-crossing wire between the levels is accurate to about
0.1 ns. Not tabulated: the partitions' scan ports, and the shift-mode shares against their 20 ns
budgets (timed, but not tabulated). The typical corner was not run.
