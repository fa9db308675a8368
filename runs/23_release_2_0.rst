Release 2.0: make release of release 1.0, ECO 1 and the 1.2 GHz grade from a clean checkout
===========================================================================================

What was run
------------

A fresh clone of commit ``d646ab1`` (tagged ``v2.0``) beside the locked limits, with an empty ``build/`` folder (a link
to a new folder under ``/var/cache``), ran ``make release`` at the default 8 jobs and 8 threads: synthesis of the
frozen RTL, of ECO 1's patched copy and of the grade's copy under its own constraints; every layout stage of release
1.0 to its GDS, the ECO stage on release 1.0's routed database, every layout stage of the grade to its GDS; the
hand-off views of the three layouts; the whole ``signoff run`` with ``--release`` on ``signoff/hayward_bru.toml``,
``signoff/hayward_bru_eco1.toml`` and ``signoff/hayward_bru_1g2.toml``; then the project's own checks and the
four-state check on each layout. It took 72 minutes (started 13:54, ended 15:06 UTC). Run ``release 2.0``.

Beside records, the README and a generated excerpt of reports, the commit differs from the one of ``full sign-off
2.0`` (``8fb57d5``) in three files that a run reads: the grade's sign-off configuration gained the extra bench run
of ``grade mutants`` (``8b6570d``), ``runs/signoff.csv`` holds the grade's 15 rows that ``full sign-off 2.0`` wrote,
and CI installs ``patch``. No file that the layout flows read changed between them.

Result
------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: ... period_ns=0.833 setup_slack_ns=0.027129 hold_slack_ns=0.009856 ... max_delays_ns=0.833
   SIGNOFF PASS hayward_bru_1g2: 31 passed; not applicable: antenna, levels, faults

All three reports are marked as release runs, with no check left unrun. Each ``record`` check compared the run's
figures with ``runs/signoff.csv`` and passed: release 1.0 and ECO 1 against their rows from earlier releases, the grade
against the 15 rows that ``full sign-off 2.0`` wrote. The grade's figures are those of that run: setup +27.1 ps at SS,
hold +9.9 ps at FF, 36,660 cells after synthesis, 6,679 um2 of cells, 271,650 um of wire, 62.66 mW.

The project's checks on release 1.0's layout, the ECO's and the grade's:

.. code-block:: text

                               release 1.0                      ECO 1                            grade
   floorplan_utilization_pct   53.3                             53.3                             53.8
   scan_chain_lengths          979,980,979,980,980,979,980,980  980,980,979,980,980,979,980,980  979,980,980,980,979,980,980,980
   scan_chains_failing         0                                0                                0
   clock_insertion_ps          254.4                            254.4                            244.7
   clock_skew_ps               32.6                             32.6                             19.2
   slvt_pct                    9.5                              9.5                              9.3
   logic_cells                 44,102                           44,110                           45,747
   slice_max_offset_um         0.000                            0.000                            0.000
   clock_slew ss/tt/ff ps      52.5/39.5/34.5                   52.5/39.5/34.5                   57.2/41.8/35.8
   data_slew ss/tt/ff ps       122.6/77.7/61.0                  122.6/77.7/61.0                  127.8/80.9/59.6
   four-state check            BENCH PASS                       BENCH PASS                       BENCH PASS

The clock-slew and data-slew figures are the same in the ``func`` and ``shift`` modes of each layout.

Final layouts
-------------

The final DEFs were rebuilt byte for byte (sha256):

.. code-block:: text

   295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf  release 1.0  build/flow/6_final.def
   78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5  ECO 1        build/eco1/flow/eco1.def
   8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655  grade        build/1g2/flow/6_final.def

Release 1.0's and ECO 1's are the sums of ``full sign-off 2.0`` and of the releases before it; the grade's is the sum
of ``full sign-off 2.0``. The ``rebuilt`` checks found the released views in ``views/``, ``views/eco1/`` and
``views/1g2/`` equal to the ones just built, and the ECO's and the grade's abstracts equal to release 1.0's.

What the run left as notes
--------------------------

- Mutants: 29 of 30 over all modules in each configuration (bar 85%), the survivor being release 1.0's equivalent
  mutant ``bru_map_fetch.sv:98``. In control logic 20 of 20 for release 1.0 and the ECO, and 19 of 20 for the grade
  (bar 70%): the grade's draw leaves ``bru_param_table.sv:24`` alive under the bench's listed runs, as in
  ``full sign-off 2.0``. The extra bench run that kills it (``grade mutants``) passed in this run's ``bench`` check
  on the unmutated design (16 items, one more than release 1.0's 15), but under the release bars the ``mutants`` check
  counts the design's own bench runs alone, as ``grade mutants`` reported.
- The RTL check rested 1,109 of 24,479 compare points on random cycles for release 1.0, 1,110 of 24,482 for the ECO
  and 1,113 of 24,482 for the grade.
- The DRC deck ran on 51 of the die's 252 windows in each run; SRAM timing and power come from typical views only.

CI on the same commit
---------------------

``.ci/run`` in another fresh clone of ``d646ab1`` with an empty ``HOME`` and an empty ``build/`` folder, run beside
nothing else once the release run had ended: ``13 passed, 0 failed`` in 10.0 minutes (15:08 to 15:18 UTC). Its
seen-to-fail step, the proof on a wrong copy of the fetch logic, ended in ``FAIL`` as it must.
