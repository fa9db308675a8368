make signoff from a clean checkout
==================================

What was run
------------

A fresh clone of commit ``c37b847``, with no ``build/`` folder, ran ``make signoff``: synthesis, every layout stage to
the GDS and the hand-off views, the whole ``signoff run`` (which compares its figures with ``runs/signoff.csv``), the
project's own checks and the four-state check. It took 16 minutes on 8 threads.

Result
------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hayward_bru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan_utilization_pct 53.3
   scan_chain_spread_pct 0.1
   clock_insertion_ps 250.4
   clock_skew_ps 35.0
   slvt_pct 8.0
   scan_chains_failing 0
   BENCH PASS

The rebuilt layout gives the same figures as ``full sign-off 2``: setup slack +39.4 ps at SS, hold slack +7.2 ps at
FF, IR drop 1.17%, 59.0 mW, 40,219 placed cells, 21,057 cycles a tile. The flow repeats exactly at a fixed thread
count, so the committed files rebuild every result.
