Sign-off of the back end without the bench (run r5)
===================================================

Run ``r5`` is the real netlist (35,461 synthesized cells) through every stage, with the trunk's rule on all four
spans. It was judged by ``signoff run --only logic,timing,layout,decks -j 4`` (16 minutes) on a copy of the
configuration that points at this run's files:

.. code-block:: text

   PASS  size, equiv, rtl, grid, placement, parasitics, electrical, slack, corners, routing,
         clocks, constrained, sdc, exceptions, macros, drc, lvs        (17 checks)
   FAIL  structure    fail latch: 4 latches not listed under [[allow]] ...: scan_lockup_0_1, ...
                      fail constant_output: ... out_tdata[30], out_tdata[31]
                      fail unread_input: ... layer_tdata[120] ... and 3 more
   FAIL  crossings    fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
   ERROR power, ir    the design's bench needs "top" and "files"
   figures: setup_slack_ns=0.039384 hold_slack_ns=0.007216 cell_area_um2=6257.5 wire_length_um=2.579e+05

The failures are in the configuration and the design description, not in the layout: the lockup latches, the two
output bits that the specification ties to zero and the eight layer bits that it ignores need ``[[allow]]``
entries, the reset entry of ``[[crossing]]`` is taken by an earlier one, and power and drop need the bench.

.. list-table::
   :header-rows: 1

   * - stage reached
     - WNS (SS)
     - TNS
     - hold
     - overflow
     - DRC
     - insertion, skew (SS)
     - SLVT
   * - GDS, r5
     - +39.4 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 250.4 ps, 35.0 ps
     - 8.0%

Hold at the SRAM inputs with sign-off's FF parasitics is +14.9 ps (``u_skip.u_ram/wd_in[21]``), under the 20 ps
that the flow aims for there, because the flow's own extraction reads those paths about 5 ps longer. Not run: the
function group and the project checks inside sign-off. The SRAM paths are estimates on typical-only views.
