First sign-off of a routed layout (run r2)
==========================================

Run ``r2`` took the real netlist through the whole flow with the clock, route and finish stages of this flow,
and was judged by a partial sign-off run
(``--only electrical,slack,clocks,routing,drc,lvs``, 4 cores, 14 minutes):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   figures: wire_length_um=2.684e+05 period_ns=0.909 setup_slack_ns=0.026646 hold_slack_ns=0.007162

.. list-table::
   :header-rows: 1

   * - stage reached
     - WNS (SS)
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
   * - GDS, r2
     - +26.6 ps
     - 0
     - +7.2 ps
     - 0 (33 gcell edges over the adjusted capacity, all with free tracks)
     - 0 router, 0 deck rules beyond the stock ones
     - 12,661 um2 of 23,588 (55% with taps and macros)

Not run: the function and logic groups, power, IR drop, antenna and the project checks' own sign-off rows. The
SRAM paths are estimates, since their views are typical only. The drc deck ran on 51 of 252 windows, and 33,753
markers lie in rules that stock blocks break too.
