Full sign-off 2.0: release 1.0, ECO 1 and the 1.2 GHz grade from a clean checkout
==================================================================================

``make signoff GRADE_SIGNOFF_ARGS=--record`` in a fresh clone of commit ``8fb57d5`` with an empty build folder, at 8
threads. It rebuilt release 1.0 from the frozen scripts, applied ECO 1, built the grade from its copy of the RTL, ran
the whole sign-off command on the three configurations, writing the grade's record, and the project's own checks on
the three layouts.

.. code-block:: text

   SIGNOFF PASS hayward_bru: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hayward_bru_eco1: 31 passed; not applicable: antenna, levels, faults
   figures: bench_tile_cycles=21057 bench_lockstep_tile_cycles=37720 synth_cells=36660 die_area_um2=23588
            core_area_um2=22923 cell_area_um2=6679 wire_length_um=2.7165e+05 power_mw=62.661 period_ns=0.833
            setup_slack_ns=0.027129 hold_slack_ns=0.009856 timed_endpoints=33238 exceptions=12
            excepted_endpoints=931 max_delays_ns=0.833
   SIGNOFF PASS hayward_bru_1g2: 30 passed; not applicable: antenna, levels, faults, record

   grade checks: floorplan_utilization_pct 53.8  clock_insertion_ps 244.7  clock_skew_ps 19.2  slvt_pct 9.3
                 slice_max_offset_um 0.000  scan_chains_failing 0  clock_slew_func_ss_ps 57.2
                 data_slew_func_ss_ps 127.8  clock_slew_over_limit 0 (six corner and mode pairs)  BENCH PASS (xcheck)

It took 62 minutes. The grade's ``record`` is not applicable in a run that writes it; the 15 figures it wrote are the
rows ``hayward_bru_1g2`` of ``runs/signoff.csv``. The grade's ``frozen`` check passed 4 of 4 (ports, pins, pin order
and outline with 0 changes). Its mutants check, without the extra run that commit ``8b6570d`` adds, gave 29 of 30 and
19 of 20, as in run ``grade first layout``. The project's checks passed on all three layouts; those of release 1.0
and ECO 1 gave their released figures.

Release 1.0 and ECO 1
---------------------

The grade's changes to the shared scripts leave release 1.0 and ECO 1 as they were. Their final DEFs are the same,
byte for byte, as those of run ``release 1.1`` (a clean checkout of ``bd2aaea``) before any change for the grade:

.. code-block:: text

   295f102f1001c8f645956b59a1e2d89048b6f83db3f086b9c9ae066496c8eecf  build/flow/6_final.def        (release 1.0)
   78089a0289d53e892ef3d2f99d6021967429d39f657fc423a25fab4b75d3c1b5  build/eco1/flow/eco1.def      (ECO 1)

Both ``record`` checks passed against their rows in ``runs/signoff.csv``, so none of their figures moved.

The grade
---------

The grade's final DEF equals the working build's of run ``grade first layout`` byte for byte
(``8fe08536b18f8ae41f140b13bd1c4932297ee8ec187f38ad113f6163f1116655``), and so do its seven released views. Its
macros stand where release 1.0's stand and its slice site table equals release 1.0's, since the floorplan takes the
same outline and pins; no macro or slice was moved. The run wrote the grade's record (``--record``), which
``make release`` compares.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 at 909 ps (ECO 1's layout, run ``full sign-off ECO 1``) against the grade at 833 ps (this run). Timing in
ps, functional mode unless stated.

=======================================  ======================  ======================
figure                                   release 1.1, 909 ps     grade, 833 ps
=======================================  ======================  ======================
setup slack, SS / FF                     +31.8 / +279.8          +27.1 / +220.8
hold slack, SS / FF                      +24.2 / +8.6            +25.5 / +9.9
shift setup at SS / hold at FF           +822.7 / +8.6           +744.0 / +9.9
crossing and reset bound                 0.909 ns                0.833 ns
clock insertion / skew at SS             254.4 / 32.6            244.7 / 19.2
mean clock arrival at SS, from the pin   216.5                   217.4
clock-path slew SS / TT / FF             52.5 / 39.5 / 34.5      57.2 / 41.8 / 35.8
worst data slew at SS (limit)            122.6 (180)             127.8 (167)
SLVT share of cells                      9.5%                    9.3%
placed cells                             44,110                  45,747
cells after synthesis (log)              35,975                  36,668
cell area (um2)                          6,471.2                 6,679.0
utilization at the floorplan / final     53.3% / 56%             53.8% / 57%
wire length (um)                         261,730                 271,650
power on the workload, TT (mW)           58.94                   62.66
static IR drop, VDD                      1.17%                   1.25%
cycles a tile                            21,057                  21,057
=======================================  ======================  ======================

The plan predicted a 15% SLVT share, 2 to 4% more cell area, 64 to 67 mW and about 1.3% of drop. The area grew 3.2%
and the drop is 1.25%, but the SLVT share fell and the power is 62.66 mW. The repair put SLVT cells on the critical
paths and returned others to LVT and RVT. The power grew by 6.3% where the frequency grew by 9.1%, because 15.6 mW of
it is the requirements' SRAM figures, which the analysis adds as fixed power: the macros' share went from 40.48 to
42.66 mW and the standard cells' from 18.46 to 20.00 mW (+8.3%). Leakage is 1.10 mW, against 1.09 mW. The prediction
had scaled the SRAM figures with the clock.

Worst paths by unit at 833 ps
-----------------------------

The sign-off reports' five worst setup and hold endpoints of each mode and corner, and the worst paths through the
lockup latches, are in ``22_worst_paths.rst`` (generated by ``runs/timing_excerpt.py``). The five worst setup
endpoints at SS are all in the requantizer's lanes (+27.1 to +33.0 ps); the worst hold at FF is +9.9 ps on scan paths
in the requantizer and the blender.

From ``flow/path_classes.tcl`` on the grade's final layout with this run's SS parasitics (which reads 3.1 ps below
sign-off on the worst path) and ``report_checks`` on the worst path of each class:

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - unit, class
     - setup SS (ps)
     - what limits it
     - next
   * - ``u_network.u_requant``, requantizer product (``scale_r1`` to ``low_q``)
     - +24.0
     - 18 cells: the partial products of the 25x16 product and a ripple of LVT FAx1 full adders, then the carry
       logic that the repair rebuilt; a ``scale_r1`` bit drives 25 loads through one buffer (66 ps edge).
     - SLVT full adders on the ripple, or a prefix adder in place of the ripple at synthesis
   * - ``u_blender``, blend lanes (``gain`` to ``edge_low``)
     - +39.2
     - a ripple of 11 LVT FAx1 full adders after a ``gain`` bit that drives 20 loads (90 ps edge)
     - a copy of ``gain`` for each lane, then SLVT on the ripple
   * - ``u_blender.u_interp``, interpolation (``column_left`` to ``product``)
     - +62.1
     - the map word register drives 8 loads from an X1 flop (94 ps edge), then a carry-save ripple
     - a stronger flop for the map word
   * - ``u_network.u_mac_array``, MAC products (``weight_q`` to ``product_q``)
     - +66.2
     - the 8x8 product's partial-product gates (OR4, NAND2) and a carry-save ripple ending in MAJ cells
     - none needed; the pair adder behind it has +71.7
   * - ``u_network.u_mac_array``, accumulator loop
     - +92.5
     - the 24-bit add of the accumulator, one cycle as the requirements fix it
     - none needed
   * - ports (``u_rst_sync.stage2`` to ``layer_tready``)
     - +100.7
     - the synchronised reset's fanout and the output buffer at the west pins
     - none needed
   * - SRAM writes (``u_map0`` address)
     - +199.0
     - the write enable of the map buffer, across the map channel
     - none needed

On each of these paths the launching clock, timed late, arrives 30 to 36 ps after the capturing clock, timed early,
and about 23 ps of that is the 5% late and early derates on some 230 ps of insertion. A shallower tree would return
part of it to every class, which is the lever we would try after SLVT on the requantizer's ripple.

What was not checked
--------------------

The sign-off command's DRC ran its deck on 51 of the die's 252 windows for each layout, and the RTL check rests
1,113 of the grade's 24,482 compare points on random cycles. Scan capture and ATPG are not covered, as in release
1.0.
