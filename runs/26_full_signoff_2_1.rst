Full sign-off 2.1: the low-power build
======================================

The build's layout of commit ``2e2d7f4`` (the run ``low-power layout``) was signed off by the whole sign-off command
with ``--record`` in the working checkout, and then the whole ``make signoff`` ran from a clean clone of ``2e2d7f4``
with an empty build folder, with ``LP_SIGNOFF_ARGS=--record``, rebuilding release 1.0, ECO 1, the grade and the build
and signing off all four.

.. code-block:: text

   signoff run signoff/hayward_bru_lp.toml --record -j 8
   SIGNOFF PASS hayward_bru_lp: 30 passed; not applicable: antenna, levels, faults, record

   make signoff LP_SIGNOFF_ARGS=--record THREADS=8 JOBS=8      (clean clone of 2e2d7f4, 105 minutes)
   SIGNOFF PASS hayward_bru: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS hayward_bru_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS hayward_bru_1g2: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS hayward_bru_lp: 29 passed; not applicable: lock, antenna, levels, faults, record
   std_cell_power_mw 12.032
   EXIT 0

The clean clone lies outside the folder that holds the lock, so its ``lock`` check had nothing to compare (N/A); the
working checkout's run passed ``lock`` (3 of 3). The record check of the three released levels compared their figures
and passed. The build's record holds 15 figures in ``runs/signoff.csv``, written by the first run; the clean clone's
run wrote its own 15, which are the same line for line. Every project check passed on the four layouts in the clean
clone, and its four final DEFs are those below.

The project's checks on the build's layout (``make lp-checks``) pass, and so does the standard-cell check:

.. code-block:: text

   std_cell_power_mw 12.032
   std_cell_power_max_mw 16.600

The final DEFs (sha256) of the released levels are those of run ``release 2.0``, before this job and after it, in the
working build and in the clean clone:

.. code-block:: text

   295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf  release 1.0  build/flow/6_final.def
   78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5  ECO 1        build/eco1/flow/eco1.def
   8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655  grade        build/1g2/flow/6_final.def
   447c50bdb90ab7b598166626d520f3a71c0f79c6c6dd04c703562b8318037939  build        build/lp/flow/6_final.def

Savings by lever at global route
--------------------------------

Each lever's saving was judged at global route with the workload's activity by the project's estimate
(``make power-estimate``: the bench's whole workload run on the database's netlist in the simulator, then the power
analysis with global-route parasitics at TT). Release 1.1 has no global route of its own, since ECO 1 was made on
release 1.0's routed database, so its column is release 1.0's global-route database (``build/flow/4_1_global.odb``)
with release 1.0's bench; the ECO adds eight cells. The build's column is its own ``4_1_global.odb``. The estimate
reads 1.0% above sign-off on release 1.1's final layout (3.3% on the standard cells), because the simulator draws the
bench's random data differently from the sign-off command's run. The macro figures are estimates that rest on the
fakeram model.

.. list-table:: Power at global route, by lever (mW, estimate)
   :header-rows: 1

   * - lever (unit)
     - before
     - after
     - saving
     - plan's prediction
   * - SRAM macros (their Liberty power)
     - 24.887
     - 6.231
     - 18.656
     - 18.7
   * - parameter table
     - 2.183
     - 0.035
     - 2.148
     - 2.0
   * - output FIFO storage (``u_blender.u_fifo``)
     - 0.843
     - 0.341
     - 0.502
     - 0.5
   * - weight-word assembly (``u_config``)
     - 0.440
     - 0.099
     - 0.341
     - 0.33
   * - requantizer, input and stages 1 to 5
     - 1.770
     - 0.393
     - 1.377
     - together 1.5
   * - write-back banks
     - 0.250
     - 0.042
     - 0.208
     -
   * - map fetch columns and queue
     - 0.468
     - 0.158
     - 0.310
     -
   * - clock tree buffers
     - 3.565
     - 2.009
     - 1.556
     - 0.7
   * - the other units
     - 9.248
     - 9.545
     - -0.297
     - 0
   * - standard cells
     - 18.767
     - 12.621
     - 6.146
     - 5.03
   * - ``power_mw`` with the SRAM figures
     - 59.254
     - 34.452
     - 24.802
     - 23.73

Each gate counts in its own unit (the 81 gates take 0.044 mW in all). Every lever saved at least its prediction. The
clock tree saved twice the prediction, because the tree builder gave the gated branches their own buffers below the
gates, which now stop with the gates, and the ungated tree is smaller. The other units grew by 0.30 mW, 0.18 mW of it
in the blender's lanes and interpolation, which the gating does not touch; their estimate moves with the bench's
data, and in the sign-off figures of the two final layouts the same units moved by 0.004 mW.

Release 1.1 against the build
-----------------------------

Figures from the sign-off runs ``low-power starting point`` and ``full sign-off ECO 1`` (release 1.1) and from this run
(the build), and from the project's checks on each layout. Timing is at SS unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - build
   * - ``power_mw`` on the workload at TT (target at most 47.0)
     - 58.937
     - 33.860
   * - standard cells, ``power_mw`` less ``macro_power_mw`` (target at most 16.6)
     - 18.455
     - 12.032
   * - ``macro_power_mw`` (estimate)
     - 40.482
     - 21.828
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 3.512, 10.569, 4.374
     - 2.024, 5.721, 4.287
   * - ``leakage_power_mw``
     - 1.091
     - 1.090
   * - power by unit (largest standard-cell units)
     - MAC array 4.445, clock tree 3.504, parameter table 2.187, blend lanes 1.933, requantizer 1.754, output FIFO
       0.844, configuration 0.439
     - MAC array 4.404, clock tree 1.980, parameter table 0.034, blend lanes 1.922, requantizer 0.378, output FIFO
       0.337, configuration 0.098
   * - macro access duty over the run (``ce`` high)
     - ``u_wmem0`` 35.3%, ``u_wmem1`` 43.0%, ``u_feat0`` 16.7%, ``u_feat1`` 9.4%, ``u_skip`` 16.7%, ``u_level2``
       32.0%, ``u_map0`` 9.7%, ``u_map1`` 6.5%; each macro clocked on every cycle
     - the same duties (``make lp-duty`` on the build's copy gives the same table); each macro clocked only on them
       and in reset
   * - setup, func (ps)
     - +31.8 (+279.8 at FF)
     - +23.9 (+284.5 at FF)
   * - hold, func (ps)
     - +24.2 at SS, +8.6 at FF
     - +30.8 at SS, +10.4 at FF
   * - shift (ps)
     - setup +822.7, hold +8.6 at FF
     - setup +819.6, hold +10.4 at FF
   * - clock insertion, skew at SS (ps)
     - 254.4, 32.6
     - 274.3, 37.2
   * - clock-path slew SS / TT / FF (ps, limit 70)
     - 52.5 / 39.5 / 34.5
     - 55.3 / 50.5 / 49.8
   * - data-path slew at SS (ps, limit 180)
     - 122.6
     - 124.7
   * - SLVT share of cells (cap 28%)
     - 9.5%
     - 8.1%
   * - placed cells; clock gates
     - 44,110; 5
     - 41,496; 81
   * - cells after synthesis (``synth_cells``)
     - 35,967
     - 30,833
   * - cell area (um2)
     - 6,471.2
     - 6,237.8
   * - utilization at the floorplan
     - 53.3%
     - 51.4%
   * - wire length (um)
     - 261,730
     - 250,944
   * - static IR drop (VDD)
     - 1.17%
     - 0.62%

The clock-path slew at TT and FF is at the clock pins of the macro gates (``u_feat0.u_gate.u_icg/CLK``), whose input
net runs from the tree buffer above the leaf to the gate beside the macro: a wire-dominated edge that changes little
with the corner. It stays 19.7 ps under the limit.

Clock-gate enables
------------------

``make lp-gate-enables`` reads the worst slack on the enable pin of each group of gates with this run's parasitics:

.. code-block:: text

   gates 81, corner ss
   weight word       setup  +120.3 ps   output FIFO  setup +240.6 ps   blender      setup +245.5 ps
   macros            setup  +255.1 ps   write-back   setup +257.2 ps   map fetch    setup +295.0 ps
   parameter table   setup  +330.3 ps   MAC columns  setup +339.7 ps   requantizer  setup +476.5 ps
   gates 81, corner ff
   write-back        hold   +108.5 ps   macros       hold  +120.9 ps   requantizer  hold  +121.2 ps

The weight word's enable is the crossing FIFO's path, bounded at 909 ps; every other enable has at least 240 ps at
SS. Hold on every enable is over 100 ps at FF, because each gate sees its clock before the registers that launch its
enable.

Worst paths by unit
-------------------

From ``flow/path_classes.tcl`` on the build's final layout with this run's SS parasitics, and ``report_checks`` on the
worst path of the worst class:

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - unit, class
     - setup SS (ps)
     - what limits it
     - next
   * - ``u_network.u_requant``, product (``scale_r1`` to ``low_q``)
     - +23.9
     - the 25x16 product's partial products and a ripple of LVT FAx1 full adders, 20 cells; its launch register sits
       behind the stage-1 gate, three buffers below the gate and two above it (260.5 ps), and its capture register
       behind the stage-2 gate, one buffer above it, so the launch clock comes late against the capture
     - the stage gates of the requantizer on one tree level, then SLVT on the ripple
   * - ``u_network.u_mac_array``, products and pair adder
     - +30.3, +35.1
     - the 8x8 products' partial-product gates and carry-save ripples, 33 to 40% SLVT on the worst 20 paths
     - none needed
   * - ``u_blender.u_interp``, interpolation
     - +36.2
     - the map word register's fanout, then a carry-save ripple
     - none needed
   * - ``u_blender``, blend lanes
     - +37.6
     - a ripple of LVT full adders after a ``gain`` bit of high fanout
     - none needed
   * - ports
     - +136.0
     - the synchronised reset's fanout and the port buffers at the west pins
     - none needed
   * - SRAM writes
     - +143.5
     - address and write data across the map channel, now to a macro pin clocked at 258.9 to 274.3 ps
     - none needed

Hold at FF is +10.4 ps at worst, on a scan path (class "other"), and +11.1 ps in the requantizer.

The hold repair put in 4,883 buffers, against 2,326 in release 1.1 (3,763 after the tree against 2,002). Of the
buffer chains' ends, 1,264 are scan inputs (``SI``) and 196 functional ``D`` pins: the chains are stitched by place,
so many scan links now join a flop behind one gate to a flop behind another, whose clocks arrive at different times.
The buffers take 0.311 mW on the workload (release 1.1's took 0.261 mW). Stitching the chains so that a link stays
within one gated branch where it can would be the next step; the chains' lengths and the scan check would not change.

What was not checked
--------------------

* The SRAM timing and power views are typical only, so slack on the macro pins, the macro power and the IR drop are
  estimates, as for release 1.0. The macro part of the saving is the fakeram model's: in silicon a compiled SRAM gates
  its own clock on its chip enable.
* The sign-off command's DRC ran on 51 of the die's 252 windows, as for every level.
* The requantizer's gating rests on the bench, the sign-off command's equivalence of the netlists to the build's RTL
  and a scratch side-by-side simulation of release 1.1's and the build's RTL under the bench's twelve runs, not kept
  in the repository, which found no difference at any port from all-zero and all-one starts; a formal comparison of
  the two RTLs did not finish and is not claimed.
