=============================================
M1: make signoff from a clean checkout
=============================================

Run M1 ran ``make signoff`` in a fresh clone of commit 7c48d36 with an empty ``build/``, at 8
threads, in 81 minutes. It synthesized both levels, built them through routing, GDS, the
partition's views and the layout pictures, ran ``signoff run`` on ``amp_model`` and then on
``mimetite``, and then the project's own checks. Every step passed, and make ended with exit 0.

.. code-block:: text

   SIGNOFF PASS amp_model: 28 passed   (drc 913 s, lvs 498 s, record 16 of 16 within 2%)
   SIGNOFF PASS mimetite: 30 passed    (drc 3,441 s, lvs 512 s, record 21 of 21 within 2%)
   PASS: current density within the DC limits on every layer      (both levels)
   PASS: top layout, 7 checks
   SCAN SHIFT CHECK PASS: amp_model, mimetite                      (final netlists)
   LMS LATENCY PASS                                                (depth 2 and 3)
   FOUR-STATE CHECK PASS
   Flat timing, func slow  +0.071 / +0.297   func fast  +2.542 / +0.069   (setup / hold, ns)
   Budget table written: build/flat/budgets.rst, 40 ports, 0 not met

Both levels' final DEF and GDS were bit-identical to those of run S3, so the figures of S3 and F2
hold for the committed files. The sign-off's lock check reported N/A in the clone. The clone's flat
timing ran the slow and fast corners only, since the typical corner was added to ``make
flat-timing`` after that commit.
