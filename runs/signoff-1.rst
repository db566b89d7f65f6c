===============================================
S1: sign-off of the partition on its routed build
===============================================

Run S1 ran ``signoff run signoff/amp_model.toml`` with every group but the decks on the routed partition
of run R1 (commit c0deff1), and the decks (DRC with the extra rules, and LVS) in a run of their own on
the same GDS. Every check that ran passed, except ``record``, which needs a recorded row in
``runs/signoff.csv``.

.. code-block:: text

   PASS  size  structure  equiv  rtl  crossings  gatesim  bench  coverage  mutants
   PASS  placement  macros  grid  routing  antenna  power  ir
   PASS  corners  parasitics  slack  clocks  electrical  sdc  constrained  exceptions
   PASS  drc (822 s)  lvs (218 s)            (decks, separate run, same GDS)
   figures: synth_cells=32086 core_area_um2=8.6858e+05 setup_slack_ns=0.062109
            hold_slack_ns=0.13094 power_mw=29.643

The partition's static IR drop is within its 2.0% share; the project's current-density check found
the worst Metal1 segment at 0.11 of its DC limit. Sign-off feeds the grid at every TopMetal1 strap,
which is how the top joins it, so this drop is the partition's own share.

Run S2 then ran the whole command with ``--record`` on the same build (commit 60039c6) and gave
``SIGNOFF PASS amp_model: 28 passed``, with DRC passing in 915 s. Its figures are in
``runs/signoff.csv``.

The top's DRC (2,975 s with the extra rules) and LVS passed in runs of the decks alone on the GDS of
run R1. The top's whole sign-off run has not been made.
