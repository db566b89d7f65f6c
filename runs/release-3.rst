==========================================
M3: release candidate 1.1 (commit 48b51c7)
==========================================

Run M3 ran ``make signoff RELEASE_RUN=M3`` in a fresh clone of commit 48b51c7 with an empty
``build/``, at 8 threads. It took 26 minutes and stopped with exit code 2 at flat timing, so the
hand-off and the path records did not run, and Release 1.1 is not made.

What passed
===========

* ``signoff run --release`` on ``amp_model``: SIGNOFF PASS, 30 checks, the committed views equal to
  the rebuilt ones and every figure within 2% of the committed record.
* ``signoff run --release`` on ``mimetite``: SIGNOFF PASS, 31 checks, DRC, LVS and antenna included,
  with TopMetal1 open to the top's signals.
* The project's own checks before flat timing: current density of both levels, the top layout
  check, scan shift on the final netlists, LMS latency and the four-state reset simulation.
* The top's final DEF is byte for byte the one of the development build of run L1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amp_model``
     - ``mimetite``
   * - setup slack, slow (ns)
     - +0.302
     - +1.099
   * - hold slack, fast (ns)
     - +0.138
     - +0.124
   * - power (mW)
     - 30.04
     - 206.82
   * - static IR drop
     - 0.055% (0.66 mV)
     - 0.196% (2.36 mV)
   * - global route overflow (tracks)
     - 8
     - 252

What failed
===========

Flat timing met setup and hold at every corner in both modes (func: +0.302 ns at the slow corner,
+0.104 ns hold at the fast corner; shift: +0.958 ns and +0.104 ns), but 6 of the 40 port budget rows
were missed on the earliest arrival at the pin:

.. code-block:: text

   ``in_data``    ``u_amp0``  1.225 / 3.600  1.773 / 3.688  -0.095  5.192  0.171  missed
   ``in_data``    ``u_amp1``  1.262 / 3.600  1.741 / 3.688  -0.112  5.172  0.167  missed
   ``in_data``    ``u_amp2``  0.781 / 3.600  1.773 / 3.688  -0.074  5.290  0.181  missed
   ``in_data``    ``u_amp3``  0.949 / 3.600  1.771 / 3.688  -0.097  5.316  0.161  missed
   ``ref_valid``  ``u_amp0``  0.431 / 3.600  0.932 / 3.688  -0.001  5.962  0.174  missed
   ``ref_valid``  ``u_amp1``  0.362 / 3.600  0.925 / 3.688  -0.017  6.037  0.157  missed

The hub registers that drive ``in_data`` and ``ref_valid`` sit behind clock gates (``u_in_gate``,
``u_ref_gate``), whose trees the top builds unbalanced ahead of the tap's tree. At the fast corner
their clock arrives early enough that their data reaches the partitions up to 0.112 ns before the
partitions' mean clock arrival, where the budgets take a minimum delay of zero. The buffers that
balance the levels moved the partitions' clock 0.1 ns later at the fast corner, which used up the
margin that these ports had in run M2. Flat hold through these ports stays positive (+0.157 ns or
more), because the partitions' own input paths hold more than the budget asks. A layout of run L1
with the same settings met all 40 rows (earliest +0.038 ns), and the scan input buffers of commit
48b51c7 moved the partition enough to lose that.

The fix is not made: either the gated hub registers' trees are balanced with the tap's tree, or the
partition takes ``in_data`` and ``ref_valid`` with a negative minimum input delay, which its own
sign-off would then check.
