Compact derivative sign-off
===========================

What was run
------------

Run ``compact layout``: ``signoff run signoff/hayward_bru_compact.toml -j 8 --record`` in the working checkout on the
layout that commit ``4335e72``'s scripts build (``make compact-release-views`` first, 21 minutes for the sign-off run),
and the project's checks on the same layout (``make compact-checks compact-check-pins compact-check-spares
COMPACT_SPARE_DB=build/compact/flow/6_final.odb``). The run wrote the derivative's 16 figures into
``runs/signoff.csv``. Release 2.1's figures are from its run ``full sign-off 2.1``. ``make release`` from a clean
checkout rebuilds the derivative and compares its figures with that record (run ``release 2.2``).

::

    SIGNOFF PASS hayward_bru_compact: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... die_area_um2=18830 core_area_um2=18235 cell_area_um2=6207.5 wire_length_um=2.5061e+05
      power_mw=33.731 setup_slack_ns=0.027983 hold_slack_ns=0.010261 std_cell_power_mw=11.908
    goals die_area_um2 18830 (at most 18870)
    goals std_cell_power_mw 11.908 (at most 12.6)
    frozen: 2 of 2 items passed (ports, pin_order against release 1.0's final DEF)

Before and after
----------------

=========================================  ======================  ======================
figure                                     release 2.1             compact derivative
=========================================  ======================  ======================
die area (um2)                             23,588.3                18,830.3
core area (um2)                            22,922.8                18,235.0
utilization at the floorplan               51.4%                   64.6%
utilization with the final cells           54.6%                   68.9%
standard-cell area (um2)                   6,237.8                 6,207.5, spares included
placed cells                               41,496                  40,332, spares included
hold buffers                               4,883                   3,639
spare islands / cells / area               none                    50 / 550 / 60.5 um2
wire length (um)                           250,944                 250,612
global-route overflow, first pass          38 (4 at most on an     57 (3 at most)
  (tracks)                                 edge)
gcell edges over after repair              17, one track each      18, one track each
power, TT (mW)                             33.86                   33.73
standard cells / macros (mW)               12.03 / 21.83           11.91 / 21.82
setup at SS / FF (ps)                      +23.9 / +284.5          +28.0 / +263.3
hold at SS / FF (ps)                       +30.8 / +10.4           +25.6 / +10.3
shift setup (ps)                           +819.6                  +815.7
insertion / skew at SS (ps)                274.3 / 37.2            278.3 / 47.7
clock-path slew SS / TT / FF (ps)          55.3 / 50.5 / 49.8      61.0 / 47.4 / 41.7
worst data slew at SS (ps)                 124.7                   125.4
SLVT share                                 8.1%                    10.1%
static IR drop                             0.62%                   0.58%
=========================================  ======================  ======================

The smaller die leaves the wire length where it was: the cells stand denser, but the macros' nets cross the same
channels and the scan links now follow the clock branches rather than the shortest path. The hold buffers fell by 1,244, mostly on
scan links; 3,639 remain, most of them at the SRAM inputs. Insertion and skew came out above the plan's expectation
(below release 2.1's): the latest sink is ``u_wmem0``'s clock pin, whose gate shares a tree net with ``u_wmem1``'s across
the MAC channel under the cap of two gates a net, and the earliest is a requantizer register. The over edges after
repair lie in the MAC channel's read-data band and have free tracks beside them; the router finished with no
violation. The IR drop stayed below the expected 0.8%, since the supply pins and straps keep their pitch and the
drop is set by the distance to the nearest strap more than by the die.

Worst paths by unit
-------------------

From ``flow/path_classes.tcl`` on the final layout with this run's SS parasitics (``CLASS_SLACK=80``) and the
sign-off reports (``runs/timing_excerpt.py``):

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - unit, class
     - setup SS (ps)
     - what limits it
     - next
   * - ``u_network.u_mac_array``, pair adder
     - +28.0
     - ``product_q`` to ``pair_q`` in columns 3 and 0: the adder's carry-save ripple of LVT full adders, across the
       column slice's rows in a denser channel
     - SLVT on the ripple, or a prefix adder in synthesis
   * - ``u_network.u_mac_array``, products
     - +31.4
     - the 8x8 products' partial-product gates from ``activation_q``'s fanout
     - none needed
   * - ``u_network.u_requant``, product
     - +32.6
     - ``scale_r1`` to ``high_q``, the 25x16 product between two gated branches
     - none needed (+23.9 ps in release 2.1)
   * - ``u_blender``, blend lanes
     - +33.3
     - a ripple of LVT full adders after a ``gain`` bit of high fanout
     - none needed
   * - ``u_blender.u_interp``, interpolation
     - +38.2
     - the map word register's fanout, then a carry-save ripple
     - none needed
   * - ports
     - +72.3
     - ``out_tready`` to the output FIFO's data registers through the FIFO's enable logic
     - none needed

Hold at FF is +10.3 ps at worst, on the scan link from ``u_blender.ready_q`` to ``u_network.u_requant.valid_r[1]``,
which joins two clock branches at a chain cut, and +10.7 ps on a link inside column 0. The flow repairs hold to
10 ps, so the worst hold sits at that margin.

What was not checked
--------------------

The DRC deck ran on 41 of the die's 204 windows, as the sign-off command draws them. Spare cells have not been used
in a trial fix, so no run shows a metal-only change through them. The worst Manhattan distance from a cell to an
island is 17.2 um; the check measures 15 um in a straight line. The SRAM figures are estimates on the fakeram model.
