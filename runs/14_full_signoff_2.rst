Whole sign-off on the frozen RTL: SIGNOFF PASS
==============================================

What was run
------------

``make gds views`` in ``build/flow`` at commit ``e365096`` (frozen RTL, outline 174.690 x 131.220 um, 8 threads),
then ``signoff run signoff/hayward_bru.toml -j 8 --record`` (15 minutes), then ``make checks xcheck`` on the same
layout.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hayward_bru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all passed::

   floorplan_utilization_pct 53.3
   core_aspect 1.331
   scan_chain_lengths 979,980,979,980,980,979,980,980
   clock_insertion_ps 250.4
   clock_skew_ps 35.0
   slvt_pct 8.0
   slice_max_offset_um 0.000
   scan_chains_failing 0

What changed since the first whole run
--------------------------------------

The bench follows the interface on the first beat that the blender holds after an early ``tlast`` (the cause of
every failure of ``full sign-off 1``), the interface fixes that this beat is taken only on the edge after the
``tlast`` beat, and the ring run overruns the crossing FIFO at a slow core clock. The layout is the same.

=============================  ==================  ==================
figure                         full sign-off 1     full sign-off 2
=============================  ==================  ==================
verdict                        FAIL (bench)        PASS
setup slack, SS, func          +39.4 ps            +39.4 ps
hold slack, SS / FF            +21.5 / +7.2 ps     +21.5 / +7.2 ps
setup slack, SS, shift         +333.9 ps           +333.9 ps
IR drop                        1.17%               1.17%
power, workload at TT          59.1 mW             59.0 mW
mutants caught                 not run             30 of 30, 20 of 20
=============================  ==================  ==================

Not judged
----------

Antenna rules (the kit has none), and the SRAMs' internals: their timing and power views are typical only, so the
slack on their pins, the power and the IR drop are estimates. In this run no mutant survived, and three were proved
to change no output. One of them (``bru_map_fetch.sv`` line 98, ``issue`` stuck at 1) stayed undecided in an earlier
mutants run of its own and survived there. A one-step induction proof in a scratch copy showed that it changes no
output, because ``map_full`` of the tile's parity is always set while the fetch is in its second half. That proof is
not part of the repository.
