Two-bank derivative sign-off
============================

What was run
------------

Run ``wbank sign-off``: ``signoff run signoff/hayward_bru_wbank.toml --only
design,bench,size,placement,routing,power,slack,constrained,exceptions,sdc,goals,frozen,clocks,electrical,ir -j 13
--record`` in a clean checkout of commit ``0e83c93`` (the third layout of ``runs/36_wbank_layouts.rst``), after
``make gds wbank-views`` there with an empty build folder (148 s), 12 minutes for the sign-off run; and the project's
checks on the same layout in the working checkout (``make wbank-checks wbank-check-lef-pins wbank-check-spares
wbank-xcheck``). The run wrote the derivative's 17 figures into ``runs/signoff.csv``, copied into the working
checkout. It judged every check that gives those figures; the rest of the sign-off command on this layout (lock,
coverage, mutants, gate-level runs, equivalence, RTL check, structure, crossings, macros, grid, DRC, LVS, corners,
parasitics, rebuilt views and planted faults) is judged in run ``release 3.0``, which compares every figure with this
record. The same checks passed on the second layout in a whole run (31 passed, ``runs/36_wbank_layouts.rst``).
Release 2.1's figures are from its run ``full sign-off 2.1``.

The first whole run of the derivative, on commit ``3306f77``, failed ``frozen`` alone: the check reads release
1.0's final DEF with the configuration's macro views, and that DEF holds ``u_wmem0`` and ``u_wmem1``, whose master the
derivative does not place. The configuration now lists ``fakeram7_64x256`` with a comment, and the frozen check passes
4 of 4 (ports, pins, pin order and outline against release 1.0's final DEF)::

    PASS  frozen       4 of 4 items passed, 126 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 330 s
    PASS  power        4 of 4 items passed, 400 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_tile_cycles=21079 cell_area_um2=6952.9 wire_length_um=2.5502e+05 power_mw=35.705
      setup_slack_ns=0.031021 hold_slack_ns=0.010848 std_cell_power_mw=12.309
    SIGNOFF PARTIAL hayward_bru_wbank (not signed off): 15 passed; not applicable: record

Before and after
----------------

========================================  ==========================  ================================
figure                                    release 2.1                 two-bank derivative
========================================  ==========================  ================================
macros                                    8, 6,282.3 um2              7, 5,963.1 um2
utilization at the floorplan              51.4%                       53.1%
utilization with the final cells          54.6%                       56.3%
standard-cell area (um2)                  6,237.8                     6,952.9, spares included
placed cells                              41,496                      42,844, 605 spares included
hold buffers                              4,883                       3,840
wire length (um)                          250,944                     255,017
MAC band, overflow at placement (tracks)  12                          2
MAC read-data band cell density           50.1%                       46.9%
power, TT (mW)                            33.86                       35.70
standard cells / macros (mW)              12.03 / 21.83               12.31 / 23.40
setup at SS / FF (ps)                     +23.9 / +284.5              +31.0 / +258.5
hold at SS / FF (ps)                      +30.8 / +10.4               +28.9 / +10.8
shift setup (ps)                          +819.6                      +818.0
worst output port, setup at SS (ps)       +173.0 (``out_tdata[30]``)  +212.7 (``out_tdata[20]``)
``out_tready`` into the block, SS (ps)    +86.4                       +55.2
insertion / skew at SS (ps)               274.3 / 37.2                289.5 / 43.0
clock-path slew SS / TT / FF (ps)         55.3 / 50.5 / 49.8          57.7 / 48.1 / 45.0
worst data slew at SS (ps)                124.7                       119.2
SLVT share                                8.1%                        10.5%
static IR drop, worst / at ``u_wmem``     0.62% / n/a                 0.70% / 0.54% (VDD), 0.53% (VSS)
========================================  ==========================  ================================

The second parameter set and the spares add about 700 um2 of cells, and the macros lose 319 um2, so the final
utilization rises by under two points, as the plan expected. The wire length rose by 1.6%: the read data no longer
crosses a channel between two weight macros and the output FIFO's 35 output wires are short, but its inputs now cross
the die from the blender and the SRAM gates' feed buffers drive long clock wires. Power rose by 1.84 mW, 1.57 of it in
the macros (the weight macro's 7.8 mW against 2 x 3.0 mW in the limits, and its Liberty's internal power) and 0.28 in
the standard cells, which stay 0.29 mW under their 12.6 mW limit. The drop at ``u_wmem`` is 0.54%, well under the
plan's upper estimate of 1.6%: the macro's M5 straps join the core grid's M6 along its 84 um height. The output ports
gained about 40 ps from the FIFO's place. The tree's latest sinks are the SRAM clock pins, each behind its gate and a
feed buffer.

Worst paths by unit
-------------------

From the sign-off tool's timing tables of run ``wbank sign-off``:

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - unit, class
     - setup SS (ps)
     - what limits it
     - next
   * - ``u_network.u_mac_array``, product and pair adder
     - +31.0 (sign-off)
     - ``weight_q`` to ``product_q`` in column 3, the 8x8 product of LVT and SLVT cells, and the carry-save pair
       adder after it, as in every release
     - SLVT on the ripple, or a prefix adder in synthesis
   * - requantizer
     - +32.0
     - the scale product's high half, now behind the parameter bank select
     - the select could move ahead of the hand-off register
   * - output FIFO, ``out_tready`` port
     - +55.2
     - 410 ps of input delay, then the port buffer, the taken term and the 5-bit read pointer's increment in the
       FIFO's strip below ``u_wmem``
     - widen the strip so that the pointer logic spreads, or size up the port buffer
   * - worst output port
     - +212.7
     - ``out_tdata[20]`` from the FIFO's output register a few um from its pin
     - none needed
   * - hold at FF
     - +10.8
     - scan links and data paths at the flow's 10 ps margin
     - none needed

Not run here: the checks that the run ``release 3.0`` judges (above), and the whole ``make signoff`` of the seven
levels, which that release run makes with the release bars.
