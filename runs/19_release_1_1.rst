Release 1.1: make release of release 1.0 and ECO 1 from a clean checkout
========================================================================

What was run
------------

A fresh clone of commit ``bd2aaea`` (tagged ``v1.1``) beside the locked limits, with an empty ``build/`` folder, ran
``make release THREADS=8``: synthesis of the frozen RTL and of the patched copy, every layout stage of release 1.0 to
its GDS, the ECO stage on release 1.0's routed database, the hand-off views of both layouts, the whole
``signoff run`` with ``--release`` on ``signoff/hayward_bru.toml`` and on ``signoff/hayward_bru_eco1.toml``, then the
project's own checks and the four-state check on both. It took 48 minutes. Run ``release 1.1``.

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

The project's checks on release 1.0's layout, then on the ECO's::

   floorplan_utilization_pct 53.3                     53.3
   scan_chain_lengths 979,980,979,980,980,979,980,980  980,980,979,980,980,979,980,980
   scan_chains_failing 0                              0
   clock_insertion_ps 254.4                           254.4
   clock_skew_ps 32.6                                 32.6
   slvt_pct 9.5                                       9.5
   slice_max_offset_um 0.000                          0.000
   clock_slew_func_ss_ps 52.5                         52.5
   BENCH PASS (four-state)                            BENCH PASS

Both reports are marked as release runs. Both ``record`` checks compared the run's figures with ``runs/signoff.csv``
(the ECO's rows come from ``full sign-off ECO 1``) and passed; the figures are the same as there: setup +31.8 ps at SS and hold +8.6 ps at FF on
both layouts, 44,102 and 44,110 placed cells, 58.94 mW on both. The ECO's ``frozen`` figures were again 8 cells added,
none moved, removed or resized, and 21 nets rerouted. Release 1.0's released views in ``views/`` and the ECO's in
``views/eco1/`` each equal the ones just built, and the ECO's abstract equals release 1.0's.

In this run the RTL check rested 1,109 of 24,479 compare points on random cycles for release 1.0 and 1,110 of 24,482
for the ECO, and mutant 5 (``bru_map_fetch.sv:98``) survived in both (29 of 30, against the bar of 26), as in
``full sign-off ECO 1``. ``make proof-map-fetch`` shows why that mutant changes no output.
