Runs
====

One row a run that reached a stage and decided something. Figures are at SS in functional mode unless the record
says otherwise. WNS and TNS are in ps, hold is the worst hold slack in ps, overflow is global-route overflow in
tracks, DRC counts the router's markers, and area is standard-cell area in um2 with taps aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - ``9d7c9c4``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,107.6
     - ``01_first_synthesis.rst``
   * - first floorplan
     - ``18cac5a``
     - placement
     - -22.1
     - -73.1
     - not run
     - 32
     - not run
     - n/a
     - ``02_first_floorplan.rst``
   * - first placement
     - ``b67fabb``
     - placement
     - -12.7
     - -34.0
     - not run
     - 31
     - not run
     - 6,015.5
     - ``04_first_placement.rst``
