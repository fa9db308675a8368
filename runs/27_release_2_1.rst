Release 2.1: make release of release 1.0, ECO 1, the grade and the low-power build from a clean checkout
=========================================================================================================

What was run
------------

A fresh clone of commit ``c17766a`` (tagged ``v2.1``) beside the locked limits, with an empty ``build/`` folder (a link
to a new folder under ``/var/cache``), ran ``make release`` at the default 8 jobs and 8 threads: synthesis of the
frozen RTL, of ECO 1's patched copy, of the grade's copy and of the low-power build's copy; every layout stage of
release 1.0, the ECO stage, and every layout stage of the grade and of the build to their GDS; the hand-off views of
the four layouts; the whole ``signoff run`` with ``--release`` on the four configurations; then the project's own
checks and the four-state check on each layout, and the build's standard-cell power check. It took 96 minutes
(18:52 to 20:28 UTC), beside the end of the run ``full sign-off 2.1`` and a CI run. Run ``release 2.1``.

Beside records and documents, the commit differs from the one of ``full sign-off 2.1`` (``2e2d7f4``) in files that no
layout stage reads: ``runs/signoff.csv`` holds the build's 15 rows that ``full sign-off 2.1`` wrote, and the make
rules gained the power estimate and the gate-enable report, which the release does not run.

Result
------

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults

   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru_lp: 31 passed; not applicable: antenna, levels, faults

   std_cell_power_mw 12.032
   std_cell_power_max_mw 16.600
   EXIT 0

Every project check passed on the four layouts: the clock check (release 1.0 and ECO 1 254.4 / 32.6 ps, the grade
244.7 / 19.2 ps, the build 274.3 / 37.2 ps of insertion and skew), the clock-slew check with no pin over the limit at
any corner or mode, the SLVT, slice and floorplan checks, the scan shift through all eight chains and the four-state
runs. Under the release bars the mutants count the bench's listed runs alone: 29 of 30 and 20 of 20 for release 1.0
and ECO 1, 29 of 30 and 19 of 20 for the grade, and 28 of 30 and 20 of 20 for the build. The RTL check rested 1,109,
1,110, 1,113 and 1,129 compare points on random cycles, in that order.

The four final DEFs are byte for byte those of ``full sign-off 2.1`` and, for the released levels, of ``release 2.0``:

.. code-block:: text

   295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf  release 1.0  build/flow/6_final.def
   78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5  ECO 1        build/eco1/flow/eco1.def
   8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655  grade        build/1g2/flow/6_final.def
   447c50bdb90ab7b598166626d520f3a71c0f79c6c6dd04c703562b8318037939  build        build/lp/flow/6_final.def

CI on the commit after the full sign-off
----------------------------------------

``.ci/run`` in a fresh clone of ``26c4dea`` (which adds records and documents to ``c17766a``) with an empty ``HOME``
and no ``build/`` folder, run beside the release run: ``20 passed, 0 failed`` in 11.1 minutes. The build's steps
(its bench, flow through placement with the constraint and floorplan checks, early run, equivalence, the power
check on bad reports and its mutant proof) all passed.

The same ``.ci/run`` in a fresh clone of ``84f4ace``, the commit that carries this record, with nothing else running:
``20 passed, 0 failed`` in 12.1 minutes.
