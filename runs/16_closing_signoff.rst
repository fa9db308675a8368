Closing sign-off in the frozen outline: timed scan crossings, electrical limits, released views
===============================================================================================

What was run
------------

At commit ``cd6002b`` (RTL still frozen at ``d669947``, 8 threads): ``make gds views``, then
``signoff run signoff/hayward_bru.toml -j 8 --record`` (16 minutes, run ``full sign-off 3``), then the project's
own checks (``make checks xcheck``) on the same layout. The first attempt, ``make signoff`` with both
``--release`` and ``--record``, was refused by the sign-off command (a release compares with the record, so the
record needs a run of its own); its project checks ran and passed on this same layout, and their figures are those
below. The release run with ``--release`` has a record of its own.

Result
------

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  goals        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hayward_bru: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on the same layout::

   floorplan_utilization_pct 53.3
   core_aspect 1.331
   scan_chain_lengths 979,980,979,980,980,979,980,980
   scan_chains_failing 0
   clock_insertion_ps 254.4
   clock_skew_ps 32.6
   slvt_pct 9.5
   slice_max_offset_um 0.000
   clock_slew_func_ss_ps 52.5     (limit 70; TT 39.5, FF 34.5; shift the same)
   data_slew_func_ss_ps 122.6     (limit 180, judged by sign-off's electrical check)

What changed since ``full sign-off 2``
--------------------------------------

* The locked limits carry the outline goal (die area 23,580 to 23,600 um2): measured 23,588.3 um2.
* Scan shift: both clocks from one tester waveform at 100 MHz, timed as synchronous. The chain crossings through the
  four lockup latches keep setup and hold with no exception; hold is removed only at the D pins of scan flops that take
  functional data across the clocks, named one by one (exceptions 14 to 12, excepted endpoints 1,236 to 927).
* Electrical limits of the block's own in both mode SDCs (180 ps data, 70 ps clock, 48 fF, fanout 64), with repair
  margins in the flow; synthesis reads them too (36,015 cells against 35,469).
* Scan stitching keeps a synchroniser's first stage off a change of clock (the whole run on ``f3b21c0``, row
  "limits and views" in the run table, failed ``crossings`` on it), and the layout repairs input-pin hold against
  -15 ps (a timing run on the layout of ``dc4108c`` failed hold at FF by 0.15 ps on ``guide_tvalid``).
* Released views in ``views/``, proved equal to the built ones by ``rebuilt``; pictures by unit and of the tree.

==============================  ======================  ======================
figure                          full sign-off 2         full sign-off 3
==============================  ======================  ======================
verdict                         PASS                    PASS
setup slack, SS, func           +39.4 ps                +31.8 ps
hold slack, SS / FF             +21.5 / +7.2 ps         +24.2 / +8.6 ps
setup slack, SS, shift          +333.9 ps (async)       +822.6 ps (synchronous)
lockup latch, shift, SS / FF    not timed as a pair     hold +84.5 / +32.7 ps, setup +4,585 / +4,692 ps
worst clock-pin slew, SS        54.8 ps                 52.5 ps (limit 70)
worst data-pin slew, SS         231.1 ps                122.6 ps (limit 180)
clock insertion / skew, SS      250.4 / 35.0 ps         254.4 / 32.6 ps
placed cells                    40,219                  44,102
cell area                       6,257.5 um2             6,470.1 um2
IR drop                         1.17%                   1.17%
power, workload at TT           59.0 mW                 58.9 mW
SLVT share                      8.0%                    9.5%
==============================  ======================  ======================

The slews before were read by the project's slew script on the layout of ``full sign-off 2`` with the hand-off
parasitics (the worst data pin was an SRAM write-data pin, beyond the SRAM's 227 ps table); the lockup latch figures
of ``full sign-off 2`` did not exist, since the shift mode then treated the two clocks as asynchronous.

Worst paths
-----------

Excerpts of the sign-off timing reports of this run, written by ``python3 runs/timing_excerpt.py
build/signoff/hayward_bru`` (slack in ps; unit is the endpoint's top-level unit).

.. include:: 16_worst_paths.rst

The worst setup path runs inside a MAC column, from a product register through the pair adder to ``pair_q``: after
the clock gate and its branch (246 ps of insertion), synthesis mapped that adder as a ripple of about twenty LVT full
adder cells (FAx1), 0.73 ns of logic. The next step for margin is a faster adder structure in synthesis for that stage
(a prefix adder, or full adders kept out of the adder map there) and SLVT on that chain, whose share of SLVT cells is
9.5% against the 28% allowed; the RTL stays frozen.

The worst hold at FF, +8.6 ps against 8 ps of hold uncertainty, is a scan path inside the blender
(``u_blender.g_lane[2].u_lane.low1[4]`` to the SI pin of ``diff1_4[7]``), timed in both modes. It does not rest on
the SRAMs' typical-only views: the worst hold at an SRAM pin is +36.8 ps at FF (``u_feat0`` write data), where the
10% macro derate and the 20 ps of extra hold uncertainty that the flow gives the macro pins stand in for the missing
fast view. The worst hold at an input pin is +17.1 ps at FF (``guide_tvalid``).

Not judged
----------

Antenna rules (the kit has none); the SRAMs' internals (typical-only timing and power views, so their slack, the
power and the IR drop are estimates); 582 of 24,479 compare points of the RTL check rest on 20,000 random cycles, not a
proof; DRC ran on 51 of the die's 252 windows, as the sign-off command draws them.
