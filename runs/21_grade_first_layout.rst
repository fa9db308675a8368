Grade first layout: release 1.1's function at 833 ps
===================================================

The first layout of the 1.2 GHz grade, built by ``make 1g2-gds`` with the scripts of commit ``2981633``: the grade's
copy of the RTL (``rtl/`` with ECO 1's patch) synthesized by the unchanged synthesis script against
``constraints/hayward_bru_1g2_func.sdc``, then release 1.0's layout stages with the grade's settings and flow
constraints. It was judged by the whole sign-off run ``grade first layout`` (``signoff run
signoff/hayward_bru_1g2.toml`` without ``--record``, 18 minutes at 8 threads) and by ``make 1g2-checks``. A first
``--only slack,electrical`` run on the same layout gave the same slack.

What the stages did
-------------------

* Synthesis at 833 ps gave 36,668 cells with 7,838 registers (11,528.8 um2 with the macros), against 35,975 cells
  (11,423.2 um2) for the same RTL at 909 ps. Its own estimate, with ideal clocks and wires by fan-out, misses by
  71.7 ps, as release 1.0's missed by 69.3 ps at 909 ps; it is not the placed timing.
* The floorplan copied the 256 signal pins from release 1.0's abstract and placed the macros where release 1.0 has
  them. Utilization at the floorplan is 53.8%, against 53.3%, from the larger netlist.
* After the tree the repair changed the threshold voltage of 10,521 cells, sized 1,820 up and 1,494 down, inserted
  2,538 and removed 1,366 buffers, rebuilt 126 cones of logic, and added 1,842 hold buffers. After global route it
  changed 2,701 more cells' threshold voltage and sized 1,263 up and 285 down. The tree builder kept no skew on
  purpose (``CTS-0911``), so no useful skew was used.
* Global route ended with 14 gcell edges one track over the adjusted capacity, each with free tracks, and the router
  ended with 0 violations. The design area grew from 56% of the core at placement to 57% at the end.

Burn-down by path class
-----------------------

Worst setup slack at SS by class (ps), with the count of failing endpoints where there are any. The first column is
the starting gap (release 1.0's layout at 833 ps, run ``grade starting gap``). The next two are the grade's
databases timed by ``flow/path_classes.tcl`` with the placement's estimate (ideal clocks at placement, the tree after
it), and the last is the grade's final layout with sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - path class
     - release 1.0 layout
     - grade placed
     - grade after tree repair
     - grade routed
   * - MAC pair adder
     - -44.3 (18)
     - -40.4 (9)
     - +17.7
     - +71.7
   * - blend lanes
     - -41.5 (40)
     - +17.3
     - +15.0
     - +39.2
   * - requantizer product
     - -39.0 (34)
     - -17.3 (5)
     - +14.0
     - +24.0
   * - MAC products
     - -38.4 (32)
     - -19.4 (5)
     - +15.9
     - +66.2
   * - interpolation
     - -31.6 (22)
     - -2.6 (2)
     - +15.0
     - +62.1
   * - MAC adder tree
     - +53.3
     - +14.4
     - +31.9
     - +77.3
   * - accumulator loop
     - +65.2
     - +37.8
     - +65.6
     - +92.5

Mapping at 833 ps closed the blend lanes and most of the interpolation at placement, and cut the failing endpoints
from 146 to 21. The MAC pair adder stayed the worst class at placement (-40.4 ps): the mapping at 833 ps still
builds it as a chain of full adders. The repair after the tree closed every class, mainly by threshold voltage:

.. list-table:: SLVT share of the cells on each class's 20 worst paths
   :header-rows: 1

   * - path class
     - release 1.0 layout
     - grade placed
     - grade routed
   * - MAC pair adder
     - 30%
     - 15%
     - 51%
   * - MAC products
     - 35%
     - 8%
     - 40%
   * - requantizer product
     - 55%
     - 26%
     - 43%
   * - interpolation
     - 31%
     - 21%
     - 42%
   * - blend lanes
     - 35%
     - 31%
     - 30%
   * - accumulator loop
     - 19%
     - 8%
     - 8%

The MAC columns and the interpolation took SLVT; the blend lanes closed by the mapping alone and kept their share.
The repair also moved cells off the critical paths back to LVT and RVT, so the SLVT share of all cells is 9.3%,
below release 1.0's 9.5%, against the cap of 28%.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hayward_bru_1g2: run once with --record, and commit it
   figures: ... cell_area_um2=6679 wire_length_um=2.7165e+05 power_mw=62.661 period_ns=0.833
            setup_slack_ns=0.027129 hold_slack_ns=0.009856 ... max_delays_ns=0.833
   SIGNOFF FAIL hayward_bru_1g2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every check but ``record`` passed; the grade had no recorded figures yet, which the closing run writes with
``--record``. The project's checks on the same layout: insertion 244.7 ps and skew 19.2 ps at SS, clock-pin slew
57.2 / 41.8 / 35.8 ps at SS / TT / FF, worst data slew 127.8 ps at SS (limit 167), SLVT 9.3%, slices 0.000 um from
their sites with no order fault, eight chains of 979 to 980 flops shifted clean.

Decision
--------

The grade closes with the first two levers of the plan, mapping at 833 ps and the threshold voltage and sizing of
the flow's repair. Setup is +27.1 ps at SS and hold +9.9 ps at FF. No placement change, useful skew, ECO stage or RTL
change was needed, so none was made, and the grade's final layout is the finish stage's. The flow's
``flow/eco.tcl`` stage stays available to the grade (``make 1g2-eco``). A trial of it on the grade's final database
in the working build took 20 s, added 35 hold buffers against the flow's constraints and routed them with 0
violations; its database was not used, since the finish stage's already passes.

Grade mutants
-------------

The run's mutants check passed (29 of 30 over all modules, 19 of 20 in control logic), but the control draw, which
differs from ECO 1's, left one survivor: ``bru_param_table.sv:24``, a select of the parameter table's write stuck
high, so that a write to one lane of a row also writes one bit of lane 3's entry. The locked bench has the test for
such leaks (``test=weights`` loads the parameter entries in a random order) but its listed seed misses this one. The
mutated build of the sign-off run, driven by hand with ``+signoff_mutant=90``:

.. code-block:: text

   +test=weights +seed=2   BENCH FAIL   (ERROR ... tile 1 pixel (0, 0): out 6378b264, model 23892e93)
   +test=weights +seed=4   BENCH FAIL
   +test=weights +seed=5   BENCH FAIL
   +test=ring +seed=1      BENCH FAIL
   +test=weights +seed=8   BENCH PASS   (the listed run)
   +test=weights +seed=2   BENCH PASS   without the mutant

The bench is locked for the grade, so the better test is that run with seed 2, added to the grade's configuration
as an extra run (commit ``8b6570d``). The run ``grade mutants`` (``--only lock,design,bench,coverage,mutants``) then
gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   control: 95.0% by the design's own bench alone, which is what binds at a release

The remaining survivor is release 1.0's equivalent mutant ``bru_map_fetch.sv:98``, which ``make proof-map-fetch``
covers.
