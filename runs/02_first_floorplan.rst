First floorplan: the north macro row does not fit
=================================================

What was run
------------

``make floorplan`` on the first synthesized netlist (36,023 cells). The outline comes from the netlist with each
flop counted at the size of its scan twin, at 53% utilization of standard cells and macros over the core, with a
height of three quarters of the width.

What failed
-----------

The outline came out at 174.582 x 131.220 um (cells 5,827.0 um2 with scan flops, macros 6,282.3 um2). The north
row as planned, with 10 um pin channels, the 38 um MAC channel and two halos between the backs of ``u_feat1``
and ``u_wmem1``, needs 176.66 um.

Fix
---

The floorplan script takes the fallback of the plan: ``u_skip`` and ``u_level2`` move down the east edge below
the north row, pins west, and the utilization stays at 53%. Without them the row needs 149.94 um. The first
version gave the spare 24.8 um half to the feature channel and left half as a strip of rows behind ``u_wmem0``,
and the output pins' region (5 to 35 um above the core's bottom) lay behind ``u_level2``. Now ``u_wmem0`` is
flush with the east edge, the spare is split between the feature channel (22.4 um) and the MAC channel
(50.4 um), and the output pins lie below ``u_level2``. The wider MAC channel took the placed WNS from -22.1 ps
to -12.7 ps, with the same routing overflow (31 tracks against 32).

=================================  ==================  ==================
figure                             planned             first floorplan
=================================  ==================  ==================
core                               about 182 x 137 um  174.58 x 131.22 um
core area                          about 24,500 um2    22,908.7 um2
utilization (cells and macros)     53%                 52.9%
north row                          all six macros      four macros
=================================  ==================  ==================

``tapcell`` left no row without a tap, so the script that taps bare rows added none.
