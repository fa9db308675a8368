Release 1.0: make release from a clean checkout
===============================================

What was run
------------

A fresh clone of commit ``92671ba`` (tagged ``v1.0``) beside the locked limits, with no ``build/`` folder, ran
``make release THREADS=8``: synthesis, every layout stage to the GDS, the hand-off views, the whole ``signoff run``
with ``--release`` (the release bars; no item may be open), then the project's own checks and the four-state check.
It took 17 minutes. Run ``release 1.0``.

Result
------

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
   floorplan_utilization_pct 53.3
   scan_chain_spread_pct 0.1
   clock_insertion_ps 254.4
   clock_skew_ps 32.6
   slvt_pct 9.5
   slice_max_offset_um 0.000
   scan_chains_failing 0
   clock_slew_func_ss_ps 52.5    (every mode and corner under the 70 ps limit)
   BENCH PASS

The report marks the run as a release. The rebuilt layout gives the figures of ``full sign-off 3`` exactly (setup
+31.8 ps at SS, hold +8.6 ps at FF, 58.9 mW, 44,102 placed cells, 21,057 cycles a tile), the ``record`` check compares
all 17 with ``runs/signoff.csv``, and the released views in ``views/`` equal the ones just built. These are the
README's figures.
