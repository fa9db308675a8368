Hayward-BRU plan
================

Hayward-BRU is the neural bokeh refinement unit of the camera ISP. It sits between the gather-blur stage and the
compositor, and refines one 128x128 tile at a time. A small convolutional network runs on a 16x16 guide tile at
one-eighth resolution and writes a four-channel blend map. The blender interpolates the map to full resolution and
mixes the sharp image and three blur layers into each output pixel. The block is hardened flat on ASAP7 and signs off
at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C.

The ports, registers and every arithmetic step are specified in the Hayward-BRU interface document. This
plan gives the structure, the sizes and the margins, and the floorplan and clocking.

Throughput
----------

4K at 60 frames a second is 3840 x 2160 x 60 = 497.7 Mpixel/s, and 547 Mpixel/s with a 10% stall margin. At 1.1 GHz
that is 0.498 pixel a cycle, so one 128x128 tile of 16,384 pixels must complete every 32,768 cycles.

The network's MAC cycles for one tile follow from its layers. Each cycle a MAC column multiplies eight input channels
of one pixel by one tap's weights and adds them to its accumulator, and the four columns serve one output group of
four channels.

=====  ===========  ==============  ==============  =====  ==============
layer  pixels       output groups   input groups    taps   MAC cycles
=====  ===========  ==============  ==============  =====  ==============
L1     256          2               1               9      4,608
L2     64           4               1               9      2,304
L3     256          2               3               9      13,824
L4     256          1               1               1      256
total                                                      20,992
=====  ===========  ==============  ==============  =====  ==============

Pipeline drain between layers and the one-cycle gaps for weight writes add well under 1,000 cycles, so a tile takes
about 22,000 cycles of the 32,768. The blender takes up to one pixel a cycle, which is twice the required rate, so
it keeps up with the required 0.5 pixel a cycle even with gaps in its input stream.

Column count
   Four columns were planned and three to five accepted. The weight memory decides. Three columns need
   27 + 54 + 81 + 2 = 164 weight words against the 128 that the two 64x256 macros hold, and 31,616 MAC cycles a tile.
   Five columns need a 320-bit word, which the two macros give only if both are read at once, and then they hold 64
   words against the 109 that the network needs. ``COLUMNS`` is therefore 4.

Units
-----

=====================  ==================================================================================
unit                   job
=====================  ==================================================================================
``u_guide``            skid buffer at the west pins, guide tile framing, writes guide pixels into ``u_feat0``
``u_network``          sequencer, feature mux, four MAC columns, four requantizer lanes, write-back with
                       2x2 max pooling and nearest 2x upsampling, 36-entry parameter table
``u_blender``          layer tile framing, map fetch, bilinear interpolation, three chained blends, residual,
                       10-bit saturation, output FIFO, map buffer full flags
``u_ring``             ``ring_clk`` domain: forwarding register, packet decoder, status copy
``u_cfifo``            eight-entry crossing FIFO with Gray-coded pointers
``u_config``           core side of the crossing: weight word and parameter assembly, ``CTRL``, ``STATUS``
=====================  ==================================================================================

Memories
--------

=============  ==================  ===============  ===================================================
instance       macro               size (um)        contents
=============  ==================  ===============  ===================================================
``u_wmem0``    fakeram7_64x256     33.25 x 46.8     weight words 0 to 63
``u_wmem1``    fakeram7_64x256     33.25 x 46.8     weight words 64 to 127 (109 used in all)
``u_feat0``    fakeram_256x64      16.72 x 42.0     guide tile, channels 0 to 3, upper half zero
``u_feat1``    fakeram_256x64      16.72 x 42.0     pooled ``L1`` output, then ``L3`` output
``u_skip``     fakeram_256x64      16.72 x 42.0     ``L1`` output, held through ``L2`` for ``L3``
``u_level2``   fakeram7_128x64     16.72 x 21.6     ``L2`` output, two words a pixel
``u_map0``     fakeram7_256x32     8.36 x 42.0      blend map of even tiles
``u_map1``     fakeram7_256x32     8.36 x 42.0      blend map of odd tiles
=============  ==================  ===============  ===================================================

The macros have typical timing views only (218 ps clock to data, 50 ps setup and hold), so they are derated by 10%
in timing and every figure that rests on them is an estimate. None has a write mask, so the network writes whole
words, and each layer reads one set of macros and writes another. The project's own simulation models replace the
word on a write and hold read data while ``ce_in`` is low.

Port budgets
------------

The budgets count from the mean clock arrival at the registers. Uncertainty and 5% derates come off the remainder.

================  ===============  ===========================================================
interface         budget           remainder inside the block
================  ===============  ===========================================================
layer stream      455 ps           909 - 455 - 27 = 427 ps, so the input registers sit at the pins
guide stream      364 ps           909 - 364 - 27 = 518 ps
output stream     410 ps           909 - 410 - 27 = 472 ps from the output registers to the pins
register ring     2.0 ns           5.0 - 2.0 - 0.15 = 2.85 ns
scan in shift     2.0 ns           10 - 2.0 = 8 ns
================  ===============  ===========================================================

Every crossing between ``clk`` and ``ring_clk`` and every asynchronous input is bounded by one ``clk`` period
(0.909 ns) with ``set_max_delay -ignore_clock_latency``.

Electrical limits
-----------------

The block sets its own slew, load and fanout limits in the constraints of both modes, tighter than the kit's Liberty
limit (320 ps at SS), and the layout repairs to them. They are derived at SS, the corner that binds them:

=====================  ==========  ======================================================================================
limit                  value       derivation
=====================  ==========  ======================================================================================
data-path transition   180 ps      a fifth of the 909 ps period. In the scan flop's setup table at SS a data edge of
                                   180 ps costs about 26 ps of setup against a 40 ps edge (at a 40 ps clock edge),
                                   under 3% of the period; the SRAMs' timing tables end at 227 ps.
clock-path transition  70 ps       the flop's clock-to-output at SS grows by 8 ps from a 40 ps clock edge to a 70 ps
                                   one (1% of the period); and this tree's slews are 1.25 times slower at SS than at TT,
                                   so 70 ps at SS keeps the typical clock pins near 56 ps, under the 60 ps that sign-off
                                   allows there.
capacitance            48 fF       a load under which a BUFx4, the drive that the specification gives every port, stays
                                   within the 180 ps data limit at SS: with an 80 ps input edge it reaches 147 ps at
                                   48 fF and 180 ps only at 59.3 fF.
fanout                 64          48 fF over 0.75 fF a sink (an input pin of about 0.55 fF and the shortest wire to it).
=====================  ==========  ======================================================================================

The clock tree is built to the clock-path limit (the tree builder aims at it), and the project's clock-path slew
check reads every pin of the clock network against it at SS, TT and FF in both modes. Placement, tree and routing
repair keep 15%, 15% and 10% of the slew limit in hand for the change from estimated to extracted parasitics.

Clocking
--------

``clk`` enters at the southwest corner, at the ISP's clock tap, far from most flops and macros. The tree starts with a
trunk of buffers on M6 and M7 at double width and spacing toward the centroid of the sinks. The clock gates of the
four MAC columns and the blender stand at the trunk's end, and the tree below the trunk is built in one run over gated
and free sinks with a skew bound, because trees built for each tap net leave gated branches unbalanced. The SRAM clock
pins hang on the register tree. The limits are 350 ps of insertion delay and 80 ps of skew at SS, at every sink,
macro clock pins included.

``ring_clk`` has few sinks near the south pins and gets an ordinary tree.

.. figure:: images/clock_tree.png
   :width: 100%

   Routed clock wires and clock cells of the final layout, drawn by ``make picture``: the ``clk`` trunk from the
   southwest corner to the clock gates at its end, the gated and ungated trees, the SRAMs' clock buffers and the
   ``ring_clk`` tree between the map macros.

The kit's M6 and M7 width tables have no rule at twice the minimum width, so the trunk's rule uses 0.16 um wires at
0.072 um spacing, which is wider than twice the minimum. The routed tree has 254.4 ps of insertion delay and 32.6 ps
of skew at SS over all 7,626 sinks, macro clock pins included, and its worst clock-pin slew is 52.5 ps at SS (run
``full sign-off 3``).

Scan
----

Every flop is swapped to a scan flop after the floorplan. Eight chains are stitched by placement after global
placement, within 5% of each other in length, with a lockup latch wherever a chain changes clock, in either direction.
No chain ends on a synchroniser's first stage. ``scan_en`` gets its own buffer tree, and the flow's constraints leave
it free so that shift paths through the gated registers get hold repair. In shift mode both clocks run at 100 MHz.

Resets
------

Each reset is synchronised in its own domain by a two-flop chain and drives synchronous resets, because ASAP7's scan
flops have no asynchronous reset. Each reset is also synchronised into the other domain for the crossing FIFO. Every
clock gate's enable is ORed with its domain's synchronised reset, so registers behind a closed gate are reset too.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps at the SoC grid's pitch, with the
supply pins on M9. The requirements give no pitch for the SoC grid, so the M8 and M9 straps are 1.6 um wide at a
20 um pitch, and the top level must confirm it. Macros join it by M5 straps over their M4 rails. The static drop limit is 2% of the supply on each
rail. The requirements' SRAM power (3.0 mW for each 64x256, 2.0 mW for each 256x64, 1.2 mW for the 128x64 and each
256x32) is added to the macros' own Liberty power, so the analysis counts it twice and is conservative.

Size
----

The plan estimated about 43,000 cells after synthesis and 48,000 placed. The trial synthesis gave 36,023 cells, and
the frozen RTL gives 35,469 cells with 7,837 registers (11,405.4 um2 with the macros). One MAC column costs 1,940
cells (280 um2) and one requantizer lane about 1,870 cells (262 um2), because of its 25x16 product. The placed and
routed design has 44,102 cells with the tree, scan, hold and repair buffers (run ``full sign-off 3`` in the run
table); with the block's electrical limits in its constraints synthesis gives 36,015 cells. The planned size is
corrected to these counts. The design is neither padded nor cut.

Floorplan
---------

The outline is a rectangle near 4:3, sized from the trial netlist with scan flops at 53% utilization, counting
standard cells and macros over the core. For the frozen netlist that is 5,846.0 um2 of standard cells at their
scan-twin size and 6,282.3 um2 of macros, so the core is 174.690 x 131.220 um (22,922.8 um2, aspect 1.331) inside a
die of 176.85 x 133.38 um. The outline was fixed at RTL freeze (commit ``d669947``). Placement follows the data
flow.

* North edge, macros flush with it, from west to east: ``u_feat0`` and ``u_feat1`` facing each other across a
  channel; ``u_wmem1`` and ``u_wmem0`` facing each other across the MAC channel. The full row with ``u_skip`` and
  ``u_level2`` needs 176.66 um against the core's 174.69 um, so these two stand down the east edge below the north
  row, pins west, with the output pins below them. The spare width goes to the feature channel (22.4 um) and the
  MAC channel (50.4 um).
* Every pin edge of a macro faces a channel of standard-cell rows, never the die edge or another macro.
* The MAC column slices sit in the MAC channel at the weight macros' read-data pins. Column ``c`` takes bits
  ``64c`` to ``64c+63`` of both macros at the same height. In the final placement the adder trees of columns 2
  and 3 lie north of the slices, in the channel up to the north edge, and those of columns 0 and 1 south of them;
  the requantizer lanes, the parameter table and the write-back lie south of the channel, with the sequencer and
  feature mux between the two flanks.
* Guide pins on the west edge below ``u_feat0``, layer pins below them, with the blender's layer slices aligned to
  them and the blend stages running east. Output pins on the east edge, lower part. The
  placer puts the output FIFO west of the centre, south of the interpolation lanes, where its inputs come from, so
  its output registers drive the east pins across about 110 um; the output budget still holds (clock-to-output
  against its limit in the integration notes' interface timing table).
* ``u_map0`` and ``u_map1`` at the south edge near the centre, facing each other across a channel that holds the map
  read registers and the hold buffers of their inputs. Ring pins on the south edge west of the map macros, scan pins east of them.
* Signals on M1 to M7. M8 and M9 carry the SoC grid.

.. figure:: images/placement_units.png
   :width: 100%

   Placement of the final layout coloured by unit, with the macros and pin groups labelled, drawn by ``make picture``.
   Registers take their unit from their RTL path; a combinational or repair cell takes the unit of the nearest
   register that it feeds, so the colours of logic between units are an inference from connectivity.

The picture shows the MAC column slices in the MAC channel with their adder trees south of them, the requantizer
lanes on both flanks of the parameter table, and the blender's layer slices at the west pins with the interpolation
and blend lanes running east and south.

Changes after release
---------------------

A change to the released block is made as an ECO on its routed database, so that release 1.0 stays exactly as it was
signed off and ``make`` still rebuilds it. The RTL, model and bench changes are patches in ``eco/`` that make applies
to a copy, and the copy's synthesis is the reference of the ECO's equivalence check. The ECO stage adds cells only in
free sites, locks every release 1.0 cell while it legalises them, takes its clock from an existing leaf of the tree,
and reroutes only the nets that it touched. Each ECO has its own sign-off configuration with the same limits, a
``[frozen]`` table against release 1.0's final layout and goals for the cells and nets it may change.

ECO 1 (the start-of-tile flag in ``out_tdata[30]``) needs one register and seven gates beside the output FIFO's
registers. Its flag crosses the same 110 um to the east pins as the other output bits, so a BUFx4f drives that wire:
driven straight from the NOR3, the port buffer's input slewed 184.9 ps at SS, over the 180 ps data limit. Its worst
new path is the register's D input from ``out_tready``, +223.2 ps at SS.

.. figure:: images/eco1_route.png
   :width: 60%

   The ECO's cells and the route of the flag (red) to the pin of ``out_tdata[30]`` (blue), drawn by
   ``make eco1-picture``.

Speed grade 1.2 GHz
-------------------

The grade ``hayward_bru_1g2`` is release 1.1's function (release 1.0 with ECO 1) laid out anew for 833 ps (1.2 GHz)
at SS, 0.63 V, 100 C. It keeps release 1.0's die, pins and abstract, so that the SoC floorplan takes it unchanged, and
release 1.0's port budgets, because the SoC wires and the neighbours' drivers are no faster. The clock names, modes,
corners, uncertainties, the ring clock (200 MHz) and scan shift (100 MHz) are unchanged; only ``clk``'s functional
period is. Release 1.0 and ECO 1 are built exactly as before: the grade has its own constraints
(``constraints/hayward_bru_1g2_*.sdc``), settings (``flow/settings_1g2.tcl``), folder (``build/1g2``) and make rules
(``flow/grade_1g2.mk``), and the shared scripts take it through variables whose defaults are release 1.0's.

The grade's RTL is a copy of ``rtl/`` with ECO 1's patch applied, made by ``make`` in ``build/1g2/src``, and its
synthesis at 833 ps is the reference of its equivalence check. An RTL change for the grade alone would be a further
patch on that copy. The grade hands off its own views (timing models, constraints, slice site table and hand-off
tables) in ``views/1g2`` and ``doc/handoff_tables_1g2.rst``; its abstract is release 1.0's.

Starting gap
   Release 1.0's routed layout timed under the grade's constraints with sign-off's extracted parasitics misses setup
   at SS by 44.3 ps on 146 endpoints (TNS -2,571.7 ps). All of them are register-to-register paths in the datapath:
   MAC products and pair adders (50), blend lanes (40), the requantizer's product (34) and the interpolation (22).
   No port, SRAM, accumulator-loop or crossing path fails, and hold holds at SS (+24.3 ps) and FF (+8.6 ps). The
   figures are in the run record ``grade starting gap``. ECO 1's layout gives the same figures but at the ports,
   where its start-of-tile register's input from ``out_tready`` has +30.8 ps. The worst data-pin slew of either layout
   is 122.6 ps at SS (run ``release 1.1``), under the grade's 167 ps limit.

Budget at 833 ps
~~~~~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers, as release 1.0's do. In release 1.0 that mean is
216.5 ps at SS from the clock pin, with the registers between 203.8 and 236.4 ps (the hand-off tables). The
project's clock check reads 254.4 ps of insertion there because it also counts the clock port's BUFx4 driver
(18.0 ps), which the budgets leave out. The figures below are what remains inside the block for a register clocked
at the mean; uncertainty and the 5% derates come off them. A register clocked earlier than the mean has that much
less on an input path and more on an output path, and a later one the reverse. Sign-off times every port register
at its own arrival.

=============================  =============  ==================================================================
item                           figure         basis
=============================  =============  ==================================================================
register to register           806 ps         833 - 27 uncertainty, before derates
worst paths at 909 ps          about 850 ps   MAC pair adder and blend lane, +31.8 ps in release 1.0 at 909 ps
shortfall                      44.3 ps        the starting gap, about 5% of the path
layer input                    351 ps         833 - 455 - 27 from the port to the input registers
``layer_tready``               351 ps         833 - 455 - 27 from the mean clock arrival to the port
guide input                    442 ps         833 - 364 - 27
``guide_tready``               442 ps         833 - 364 - 27
output                         396 ps         833 - 410 - 27 from the mean clock arrival to the port
``out_tready``                 396 ps         833 - 410 - 27 to the registers that it reaches
scan ports in func             389.5 ps       833 - 416.5 - 27, the budget being half the period, the specification's
                                              default for ports that it names no budget for
register ring                  2.85 ns        5.0 - 2.0 - 0.15, unchanged
scan in shift                  7.97 ns        10 - 2.0 - 0.027 on ``clk`` (7.85 ns on ``ring_clk``), unchanged
crossings and resets           0.833 ns       one functional ``clk`` period, ``set_max_delay
                                              -ignore_clock_latency``, see below
=============================  =============  ==================================================================

In functional mode the bound covers every path between ``clk`` and ``ring_clk`` and the two reset inputs. In shift
mode the two clocks are one tester waveform and their paths are timed as a synchronous pair, lockup latches
included, so there the bound covers only the reset inputs. A reset can be asserted in either mode and must reach its
synchronisers within a functional period of ``clk``, so it keeps the functional bound in shift mode too, rather than
the 10 ns shift period.

Electrical limits at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==========  ======================================================================================
limit                  value       derivation
=====================  ==========  ======================================================================================
data-path transition   167 ps      a fifth of the 833 ps period. In the scan flop's setup table at SS a 167 ps data edge
                                   costs about 24 ps of setup against a 40 ps edge (at a 40 ps clock edge), under 3% of
                                   the period.
clock-path transition  70 ps       unchanged. Its basis does not scale with the period: the flops' clock-to-output at
                                   SS grows by 8 ps from a 40 ps to a 70 ps clock edge (1.0% of 833 ps), and 70 ps at
                                   SS keeps the typical corner under 60 ps.
capacitance            48 fF       unchanged. A BUFx4 at SS with an 80 ps input edge reaches 147 ps at 48 fF and the
                                   167 ps limit at 54.9 fF, so the limit still holds the port drive within the data
                                   limit. Release 1.0's plan first gave 48 fF as the load at which that buffer
                                   reaches 180 ps; its table gives 59.3 fF there, so release 1.0's limit was tighter
                                   than its basis asked.
fanout                 64          unchanged, 48 fF over 0.75 fF a sink.
=====================  ==========  ======================================================================================

Levers
~~~~~~

Each path class is closed at its cause, in this order, and each idea is judged at placement or global route.

1. Synthesis at the grade's constraints. The netlist is mapped for 833 ps by the same script as release 1.0, so the
   adders and products start faster than release 1.0's netlist, which was mapped for 909 ps.
2. Threshold voltage. SLVT goes to the failing classes first (MAC products and pair adders, blend lanes, the
   requantizer's product, the interpolation), within the cap of 28% of cells. Release 1.0 has 9.5%.
3. Sizing, by the repair after the tree and after global route.
4. Placement of the long paths and the slices: the MAC channel's density and the column slices, the blend lanes
   beside the layer slices.
5. The clock tree within its caps (350 ps insertion, 80 ps skew). Useful skew only where a class still fails and the
   launching or capturing side has slack, never on port registers, whose budgets count from the mean arrival, and
   with its reason in the run record.
6. A scripted ECO stage on the routed database for the last misses.

Hold is repaired at SS and FF with the flow's 10 ps margin after the tree, after global route and in the ECO stage,
because every faster cell on a long path also shortens the short paths of the same registers. Release 1.0 starts
with +8.6 ps at FF.

An RTL change is made only where a report shows that a path class can't close by these levers.

Predictions
   SLVT share about 15% of cells, against the cap of 28%. Cell area 2 to 4% above release 1.0's, from the faster
   mapping and the repair. Utilization at the floorplan 53.4 to 53.9% in release 1.0's outline, against 53.3%, from
   the larger netlist (the review's V4 corrected a first figure of 53.4%). Dynamic power scales with the frequency (909 / 833 = 1.09) and the area, so 64 to 67 mW on the
   workload at TT against 58.9 mW, and SLVT cells add leakage on top. Static IR drop scales with the current, about 1.3%
   against 1.17%, under the 2% limit.

Throughput
   The cycle counts of the interface do not change, so a tile still takes about 21,000 cycles against the 32,768 that
   the requirements allow. At 833 ps the 32,768-cycle bound is 600 Mpixel/s, and the network's 21,057 cycles a tile
   give up to 934 Mpixel/s. Sources that send a tile's guide and layer data in lockstep take 37,720 cycles a tile,
   which is 521 Mpixel/s at 833 ps: enough for 4K60 (498 Mpixel/s) but not with the 10% stall margin (547 Mpixel/s),
   so the guide stream must still run ahead, as the integration notes say.

Result
   The grade closed on its first layout with the first three levers: mapping at 833 ps, then the threshold voltage
   and sizing of the repair after the tree and after global route. No placement change, useful skew, ECO stage or RTL
   change was needed. Setup is +27.1 ps at SS and hold +9.9 ps at FF, with 9.3% SLVT, 6,679.0 um2 of cells, 62.66 mW
   and 1.25% of drop (run ``full sign-off 2.0``; the run records ``grade first layout`` and ``full sign-off 2.0`` compare
   them with the predictions).

Utilization
   The outline is release 1.0's, so the starting utilization is what the grade's netlist gives in it. The grade's
   floorplan check counts standard cells at their scan-twin size, taps and macros over the core, which gives 53.3%
   for release 1.0 (52.9% without the taps). It holds the grade between 52% and 56%: the lower bound is release 1.0's,
   and the upper one leaves 2 points for a netlist mapped faster. A grade netlist at the upper bound would end near
   59% after its buffers, where nothing has been routed. The grade's first layout, at 53.8%, ended at 57%; its global
   route left 14 gcell edges one track over the adjusted capacity, each with free tracks, and the router ended with no
   violations.

Low-power build at 1.1 GHz
--------------------------

The build ``hayward_bru_lp`` is release 1.1's function at 909 ps with more clock gating, laid out anew in release
1.0's die and pins so that the SoC floorplan takes it unchanged. Its limits are release 1.0's with one more goal, at
most 47.0 mW on the bench's whole workload run at TT with the requirements' SRAM figures added to each macro, as for
release 1.1. The standard cells (``power_mw`` less ``macro_power_mw``) get a target of their own, at most 16.6 mW, 10%
below release 1.1's 18.455 mW, because the macro part of the saving rests on the SRAM model. Every other target is
release 1.0's. The gating is a patch of its own (``lp/clock_gating.patch``) that make applies after ECO 1's to the
build's copy in ``build/lp/src``. The build has its own constraints (``constraints/hayward_bru_lp_*.sdc``), settings
(``flow/settings_lp.tcl``), make rules (``flow/lp.mk``), views (``views/lp``) and folder (``build/lp``), and the shared
scripts take it through variables whose defaults leave releases 1.0, 1.1 and 2.0 as they are.

Starting point
   Release 1.1 uses 58.94 mW on the workload (run ``low-power starting point``): 40.482 mW in the macros (24.882 mW of
   their Liberty power and 15.6 mW of the added SRAM figures) and 18.455 mW in the standard cells, which sign-off
   splits into 3.512 mW of clock network, 10.569 mW of registers and 4.374 mW of combinational cells. The fakeram
   model charges 1.345 pJ on every clock edge, about 2.96 mW a macro at 1.1 GHz, whether ``ce_in`` is high or not.
   Over the whole run (134,212 cycles, five tiles and the configuration) the macros are accessed on these shares of
   the cycles: ``u_wmem0`` 35.3%, ``u_wmem1`` 43.0%, ``u_feat0`` 16.7%, ``u_feat1`` 9.4%, ``u_skip`` 16.7%,
   ``u_level2`` 32.0%, ``u_map0`` 9.7% and ``u_map1`` 6.5%. The parameter table's 1,656 flops load on 0.03% of them.

Gates
~~~~~

Every new gate is a ``bru_clock_gate`` with ``scan_en`` as its test enable, and its enable is ORed with ``rst``, the
core's synchronised reset, so that a register behind a closed gate still takes its reset. A bank written under a gated
clock loses its hold term, so synthesis drops its hold muxes.

=====================================  ======  ===========  ==================================================  ==========
bank                                   gates   flops each   enable (ORed with ``rst``)                          run duty
=====================================  ======  ===========  ==================================================  ==========
SRAM macros (``u_gate`` in each)       8       1 macro      the macro's ``ce``                                  6.5-43.0%
parameter table entries                36      46           ``par_we`` and the entry's address                  0.03%
output FIFO storage entries            16      31           ``push`` and the entry's write index                3.8%
weight-word assembly ``wt_data``       1       256          ``weight_word || parameter_word``                   1.6%
requantizer input stage                1       280          ``load``                                            5.7%
requantizer stages 1 to 5              5       32-296       the valid bit of the data entering the stage        5.7%
write-back word and address            1       79           ``word_ready``                                      3.3%
write-back pool register               1       64           ``word_ready`` in the first layer                   0.95%
write-back low half                    1       32           ``result_valid`` on an even group                   3.3%
map fetch column registers             2       64           the column load or step, and ``take``               7.6-8.1%
map fetch queue entries                8       32           the queue write of each entry and half              3.8%
=====================================  ======  ===========  ==================================================  ==========

The requantizer's stages 1 to 5 load on every cycle as written. Their inputs change only when the stage before them
loads, so between two loads each stage computes the same value again, and ``result`` is used only under its valid
bit. Gated on that valid bit, every stage holds the value that it would have computed, and no port sees a change.
The weight-word register is a shift register, so all 256 flops load together. Banks that load on nearly every cycle
stay ungated: the guide intake's pin and hold registers, the MAC control registers, the map read register and the
output registers. The crossing FIFO's entries (152 flops on ``ring_clk`` at 200 MHz) stay ungated too, since their
clock power is a fifth of a core-clock bank's.

Predicted saving
~~~~~~~~~~~~~~~~

=======================================  ===========  ======================================================================
lever                                    saving       basis
=======================================  ===========  ======================================================================
SRAM macros                              18.7 mW      (1 - run duty) x 2.96 mW summed over the eight duties above
                                                      (6.31 x 2.96 mW), an estimate that rests on the fakeram model
parameter table                          2.0 mW       2.19 mW today, its flops clocked on 0.03% of the cycles after
output FIFO storage                      0.5 mW       the storage's share of the FIFO's 0.84 mW
weight-word assembly                     0.33 mW      256 flops at about 1.3 uW a flop (the table's 2.19 mW over 1,656),
                                                      clocked on 1.6% of the cycles after
requantizer, write-back and fetch        1.5 mW       839 flops of input, write-back and fetch registers and 884 of
                                                      requantizer stages at about 1.3 uW a flop, clocked on 1 to 8% of
                                                      the cycles after, less their data activity, which stays
clock tree                               0.7 mW       leaf buffers of the 4,131 newly gated flops go quiet, less the new
                                                      gates' clock pins
standard cells after                     13.4 mW      18.455 less 5.03, against the target of 16.6 mW
total after                              35.2 mW      58.94 less 23.73, against the locked 47.0 mW
=======================================  ===========  ======================================================================

The macro figure is an estimate twice over: the SRAMs have a typical view only, and a compiled SRAM gates its own
internal clock on its chip enable, so in silicon the macro part of the saving is mostly the clock pin and its branch.
The standard-cell target stands on its own for that reason, and ``make signoff`` fails where it is missed
(``checks/std_cell_power.py`` on the build's sign-off report). Each lever's saving is judged at global route with the
workload's activity by the project's own estimate (``flow/power_estimate.tcl``), and recorded apart in the build's run
records.

Clock tree with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

A gate whose output net has one sink gets no buffer from the tree builder, and an ICGx1 driving a 25 fF macro clock
pin takes about 185 ps with a 357 ps edge at SS, against the clock-path limit of 70 ps and the caps of 350 ps of
insertion and 80 ps of skew. Each macro's gate therefore drives its pin through one BUFx8, the buffer that the macros
hang on in release 1.0, and the gate takes the place of a tree buffer. For the nearest ungated leaf buffer, the gate
is fed from the input net of the tree buffer that drives that leaf, and is placed at the leaf. The registers below
that tap pass two buffers (the one above the leaf, then the leaf), and the macro pin passes the gate and its BUFx8,
so the macro pins stay at the registers' depth. The tree script (``flow/cts.tcl``, setting ``gated_macros``) finds
each macro pin behind its gate, takes the gate off the root net while the tree is built, and gives the macro inputs
their 20 ps of extra hold margin as before.

The bank gates stand at the trunk's end beside the MAC column and blender gates, where each cuts its whole branch, and
the tree below the trunk is built in one run over gated and free sinks with the skew bound of 40 ps, as in release
1.0. With about 80 gated branches against 5, we expect insertion near release 1.1's 254.4 ps and skew of 40 to
60 ps at SS, under the caps. The project's clock check reads insertion and skew at every sink, macro clock pins
through their gates included, and the clock-slew check traces the network through every gate at every corner of
both modes against 70 ps.

Enable timing
~~~~~~~~~~~~~

A gate captures its enable on the rising edge at its own clock pin. A gate at the trunk's end sees that edge about
60 to 80 ps before the register leaves, so an enable launched by a leaf register has 909 - 27 - 80 = 802 ps less the
gate's setup, and it crosses from its unit to the trunk's end. The enables are short: a registered strobe and an
address compare (parameter table), a push and a write index (output FIFO), a valid or a strobe from a register
(requantizer, write-back, map fetch). None comes from a port. A macro's gate sits two buffers above the registers,
about 40 to 50 ps earlier, and its enable is the macro's ``ce``, which must then meet the gate's setup with that much
less time than it has to the macro pin. ``rst`` joins every enable. It leaves its synchroniser's second stage and
reaches every gate through its buffer tree, so its path to a trunk-end gate is timed like any other enable. Hold
into a gate's enable has the early clock in its favour. Sign-off times every enable pin at SS and FF.

The weight-word gate's enable comes from the crossing FIFO's entries, which ``ring_clk`` writes. In functional mode
that path is a crossing with the 909 ps bound, read only behind the synchronised write pointer. In shift mode both
clocks are one synchronous pair, hold is excepted only at named pins, and the flow never repairs hold between the
clocks, so the enable pin joins the shift constraints' hold exceptions: ``scan_en`` holds every gate open in shift,
so that pin captures nothing there.

Predictions
   Synthesis drops one hold mux for each of the 4,131 gated flops and the enable decode that fed them, so the netlist
   shrinks by 4,000 to 5,000 cells from release 1.1's 35,975, and the placed design by about as many from 44,110.
   Utilization at the floorplan falls below release 1.0's 53.3% for the same reason. Setup and hold near release
   1.1's (+31.8 ps at SS, +24.2 ps at SS and +8.6 ps at FF). SLVT share near release 1.1's 9.5%, far under the cap
   of 28% even over fewer cells. Static IR drop below release 1.1's 1.17%, with the current. Slices and scan chains
   are unchanged, since no sliced register is gated and no flop is added.

Result
   The build meets every target on its layout (run ``full sign-off 2.1``): 33.86 mW on the workload against the
   locked 47.0 mW, 12.03 mW in the standard cells against 16.6 mW, setup +23.9 ps at SS, hold +30.8 ps at SS and
   +10.4 ps at FF, insertion 274.3 ps and skew 37.2 ps, 0.62% of static drop, 41,496 placed cells and 51.4% at the
   floorplan. At global route each lever saved at least its prediction, and the clock tree twice it (1.56 mW against
   0.7 mW, run ``full sign-off 2.1``). The first layout put each macro gate at the leaf, where the repair buffered its
   output as a signal and the macro pins came 50 ps after the registers (skew 70.9 ps); the gate now stands beside
   the macro's buffer and its output is a clock net (run record ``low-power layouts``). The flow's power recovery
   found nothing to give back, and the standard cells leak about 0.06 mW at TT, so no threshold-voltage step was
   added.

Compact derivative at 1.1 GHz
-----------------------------

The derivative ``hayward_bru_compact`` is release 2.1's low-power function at 909 ps in a die of at most 80% of
release 1.0's, for an SoC that needs less area. It takes the build's copy of the RTL and bench (release 1.1's RTL
with ECO 1's patch and the clock-gating patch) and the build's synthesized netlist, with no RTL change. Its limits are
the build's with ``die_area_um2`` at most 18,870 in place of release 1.0's outline, ``power_mw`` at most 47.0 and the
standard cells' part (``power_mw`` less ``macro_power_mw``) at most 12.6 mW, release 2.1's 12.03 mW with 5% for the
new placement. Clocks, modes, corners, uncertainty, port budgets and every other implementation target are release
1.0's. It has its own constraints (``constraints/hayward_bru_compact_*.sdc``, equal to the build's, since no line of
them depends on the outline), settings (``flow/settings_compact.tcl``), make rules (``flow/compact.mk``), views
(``views/compact``) and folder (``build/compact``). The floorplan script and the pin step take the outline, the
feature channel and the place of ``u_level2`` as settings, whose defaults leave releases 1.0, 1.1, 2.0 and 2.1 as
they are.

Outline
   The core is 158.166 x 115.290 um, 2,929 sites of 0.054 um by 427 rows of 0.27 um, inside a die of 160.326 x
   117.450 um with the flow's margin of 1.08 um (18,830.3 um2, 79.8% of release 1.0's die). The core's aspect is
   1.372, 2.9% from 4:3, inside the floorplan check's 3%. The build's netlist at its scan twins' size is 5,422.2 um2
   of standard cells, which with the macros' 6,282.3 um2 and about 75 um2 of taps and end caps fills 64.6% of the core's
   18,235.0 um2 at the floorplan (run ``compact first floorplan``), against 51.4% for release 2.1. The requirements'
   starting utilization of 53% cannot be met in this die: at 53% the netlist needs a core of 22,231 um2, a die of
   about 22,860 um2 against the locked 18,870. The die limit sets the derivative's starting utilization instead, and
   the floorplan check holds it to 62.5 to 66.5%.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The arrangement keeps release 1.0's data flow. Every pin edge of a macro faces a channel of rows.

=======================  ======  =====================================  =========================================
macro                    orient  place (lower left, um)                 faces
=======================  ======  =====================================  =========================================
``u_feat0``              MY      1.080, 74.352, flush north and west    the feature channel, 10.0 um
``u_feat1``              R0      27.810, 74.352                         the feature channel
``u_wmem1``              MY      46.494, 69.552, 1.96 um from u_feat1   the MAC channel, 46.24 um
``u_wmem0``              R0      125.982, 69.552, flush east            the MAC channel
``u_skip``               R0      142.506, 25.584, flush east            the rows west of it
``u_map0``               MY      66.798, 1.104, flush south             the map channel, 10.0 um
``u_map1``               R0      85.158, 1.104                          the map channel
``u_level2``             R0      103.518, 1.104                         a 10.0 um channel to the back of u_map1
=======================  ======  =====================================  =========================================

* The north row is 99.94 um of macros, the feature channel and the gap between the backs of ``u_feat1`` and
  ``u_wmem1``, and the rest of the 158.166 um core is the MAC channel. The feature channel stays at its minimum of
  10 um, since it holds only the feature macros' hold buffers and a few write-back cells, and the MAC channel gets
  46.24 um. Release 1.0 ran 22.4 um and 50.4 um in a 174.69 um core. Macros stand on whole sites in x and on M4
  tracks in y, so two backs that meet stand 1.96 um apart, and their halos overlap by up to one grid step where
  neither edge has pins.
* ``u_skip`` stands alone below ``u_wmem0``, 1.97 um under it, with its pins west. It ends 24.5 um above the core
  floor, and the output FIFO and the output pins lie below it. Beside it there is no room for ``u_level2`` (33.25 um
  under ``u_wmem0`` against 35.4 um for both with halos, and ``u_skip``'s pins would face ``u_level2``'s back 2 um
  away).
* ``u_level2`` stands on the south edge east of ``u_map1`` with its pins west, across a 10 um channel from the back
  of ``u_map1``, which holds its 73 inputs' hold buffers.
* The map pair stays at the middle of the south edge, facing each other across the map channel.

MAC channel
   The column slices sit in the channel at the weight macros' read-data pins, as in release 1.0. The core grid's M5
   straps are 0.12 um wide at a pitch of 5.4 um from an offset of 0.3 um, with the VDD and VSS straps of a pair
   0.072 um apart, and the slices avoid them by 0.2 um. Between them the slice script finds 16 register slots, and the columns need 12, 15, 15 and 14 (13, 11, 11 and 12
   rows), and it stops the floorplan where a column has too few; at 41 um it would find 14. After global placement the read-data band (the channel's width by the
   band of read-data pins and 2.7 um either side) holds 51.9% cell area, against 49.8% in release 1.0 and 50.1% in
   release 2.1, under the 55% cap of the placement screen. The placement stage's global route overflows on 15 tracks
   (3 at most on one edge), all in that band, against 32 for release 1.0 and 12 for release 2.1 at the same stage
   (run ``compact first floorplan``).

Pins
~~~~

The ports, their edges and their order along each edge are release 1.0's, kept by ``[frozen]`` ``ports`` and
``pin_order``. The pin step (``flow/ordered_pins.tcl``) reads each edge's order from release 1.0's abstract, whose
pins equal that release's final layout, places the pins by the rules below on the nearest free track, and stops the
floorplan if an edge's order comes out different. Scaling release 1.0's positions into the smaller die would put
guide pins behind ``u_feat0`` and two layer bits in one row.

==========  ==========================  =============================================================================
edge        pins                        rule
==========  ==========================  =============================================================================
west        guide stream (35)           evenly in the 12 um below ``u_feat0``'s halo, y 60.5 to 72.2 um
west        layer stream (131)          one a row in bit order, ending 2 um below the guide pins, y 23.1 to 58.2 um
east        output stream (35)          release 1.0's heights, y 12.6 to 15.9 um, below ``u_skip``
south       ``clk``, ``rst_n``          release 1.0's distance from the core's west end, x 2.1 and 3.1 um
south       ring (36)                   release 1.0's distance from the map pair's middle, west of ``u_map0``
south       ``scan_en``, ``scan_out``   release 1.0's distance from the map pair's middle, in the channel east of
                                        ``u_map1``
south       ``scan_in``                 release 1.0's distance from the core's east end, since its distance from the
                                        map pair would put it beyond the die
==========  ==========================  =============================================================================

A project check (``make compact-check-pins``) fails where a pin's reach to the core meets a macro's keep-out or
where two layer data bits share a row or leave bit order. On release 1.0's pins scaled by 0.892 along each edge it
fails on 32 pins behind a macro and 13 layer bits (``make compact-check-pins-fails``).

Area budget
~~~~~~~~~~~

=========================================  ==============  ===================================================
item                                       area (um2)      basis
=========================================  ==============  ===================================================
macros                                     6,282.3         eight macros, 34.5% of the core
standard cells at the floorplan            5,422.2         the build's netlist at scan-twin size, without the taps
standard cells, final                      about 6,240     release 2.1's 6,237.8, of which about 356 are its
                                                           4,883 hold buffers
spare cells                                about 62        1% of the standard-cell area, below
core                                       18,235.0        64.6% at the floorplan, about 69% with the final
                                                           cells and spares
=========================================  ==============  ===================================================

Outside the macros and their halos the rows hold about 11,250 um2, so the standard cells stand at about 56% there,
against about 41% in release 1.0.

Scan stitching
~~~~~~~~~~~~~~

The build stitched its chains by place, in bands across the die, so many links join flops behind different clock
gates, whose clocks arrive at different times, and hold repair buffered them. The derivative stitches by gated
branch (``scan_order branch``): a flop's branch is the first clock gate above its clock pin, or its clock's free
tree. The branches are ordered along a path over the die, each branch's flops by place, and the list is cut into
eight chains of equal length, at a branch boundary where the 5% bound allows. The rules of release 1.0 stay: clocks
change only through a lockup latch, as few times as possible, and no chain ends on or changes clock after a
synchronizer's first stage. Spare flops are left out.

Spare cells
~~~~~~~~~~~

Islands of spare gates are placed after global placement on a grid over the rows, so that the next functional fix
can be made in the metal layers only. Each island holds two NAND2, two NOR2, two inverters, one AOI22, one OAI22, one
buffer and one scan flop of the chains' kind (SDFH), with a tie-low cell on every input and every output open. The
spare flop's clock pin is tied and it is left out of the chains. It is not ``dont_touch``, since the tree builder
stops on one, and a fix that uses it routes it to a nearby leaf net. A grid of about 20 um keeps every standard cell
within 15 um of an island, which the project's spare check measures. Spares count in the cell count and in
``cell_area_um2``, and the checks that count registers (scan, slices, clock sinks) count them apart. The table of
spares (``views/compact/hayward_bru_spares.csv``) is a hand-off view.

Clock tree and power grid
   The tree, its gated branches and the macro gates are built as in the build (``gated_macros``). The clock pin stays
   at the southwest corner, and the farthest sink is about 275 um away by Manhattan distance against 307 um in release
   1.0's die, so we expect insertion below the build's 274.3 ps and skew near its 37.2 ps, under the caps of 350 ps
   and 80 ps. The grid is release 1.0's pattern over the smaller core with the SoC grid's M8 and M9 straps at the
   same pitch. The same current in 80% of the area gives about 0.8% of static drop, against 0.62% for the build and
   the limit of 2%.

Result
   The derivative meets every target on its layout (run ``compact layout``): a die of 18,830.3 um2, 33.73 mW on the
   workload with 11.91 mW in the standard cells, setup +28.0 ps at SS, hold +25.6 ps at SS and +10.3 ps at FF,
   insertion 278.3 ps and skew 47.7 ps, clock-path slew 61.0 ps at SS, 0.58% of static drop, 64.6% at the floorplan
   and 68.9% with the final cells. Stitching by branch cut the hold buffers to 3,639 from release 2.1's 4,883. Insertion
   and skew came out above the expectation: the tree has 17 ungated leaves on 5 feeds for the 8 SRAM gates, and with
   at most two gates on one tree net (setting ``macro_gates_per_feed``) ``u_wmem0``'s gate shares its feed with
   ``u_wmem1``'s across the MAC channel, which makes its clock pin the latest sink. Without the cap, islands in
   release 2.1's outline moved the tree enough to put six gates on one net, over the clock-path slew limit (run
   record ``compact layouts``).

ECO 2: tile parity, metal-only, on the compact derivative
---------------------------------------------------------

ECO 2 (``hayward_bru_eco2``, release 2.3) defines ``out_tdata[31]`` as the parity of the output tile's index (see
the interface specification, "Tile parity (ECO 2)"). The compact derivative's base layers are made, so the change is
made in the metal layers of its routed layout: no cell is added, removed, moved or resized, and the spare cells carry
the new register and its gates. The die, the limits and every implementation target are the derivative's.

Function and RTL
~~~~~~~~~~~~~~~~

One register, ``tile_parity_q`` in ``bru_out_fifo``, beside ECO 1's ``start_q``, on free-running ``clk`` (the
clock-gating patch gates only the FIFO's storage entries). The core reset clears it, a halt's flush does not, and a
taken beat with ``out_last_q`` toggles it. The port bit is ``tile_parity_q & out_tvalid``. The patch (``eco/``) is
applied to a copy of the derivative's RTL, model and bench, and its synthesis is the ECO's reference netlist.

Cone on the spares
~~~~~~~~~~~~~~~~~~

The spare flop (SDFHx1) has only QN, so the cone is written on the inverted state. ``taken`` already holds the reset
(``out_tvalid`` is low in reset), so the next state needs the reset only where the parity is high:

======================  ==============================================  ======================
net                     function                                        cell
======================  ==============================================  ======================
``eco2_taken_last_n``   NAND2(taken, last)                              ``spare_7_nand2_1``
``eco2_taken_last``     INV(taken_last_n)                               ``spare_7_inv_1``
``eco2_parity_n``       QN of the register                              ``spare_7_sdfh_1``
``eco2_parity``         INV(parity_n)                                   ``spare_7_inv_2``
``eco2_run_parity_n``   NAND2(run, parity)                              ``spare_7_nand2_2``
``eco2_parity_next``    OAI22(run_parity_n, taken_last, parity,         ``spare_7_oai22_1``
                        taken_last_n)
``eco2_bit31_n``        AOI22(parity, valid, tie, tie)                  ``spare_7_aoi22_1``
======================  ==============================================  ======================

With the reset (``run`` low) ``run_parity_n`` and ``taken_last_n`` are both 1, so both ORs of the OAI22 are 1 and
the next state is 0. Out of reset it is ``parity`` XOR ``taken_last``. The register's SE and SI stay on the island's tie, so it is on no scan
chain in either mode. ``out_tdata[31]`` is driven by a tie-high, an inverter and the port buffer; the inverter's input
leaves the tie and takes ``eco2_bit31_n``. The sign-off equivalence check proves the result equal to the synthesized
ECO netlist.

Island 7 (origin 121.392, 4.320 um) is taken, not islands 9 and 18 by the port. It lies between the FIFO's control
registers and holds every tap within 6 um: the AND that makes ``taken`` (0.8 um away), the reset's ``run`` net (its M3
wire passes the island), ``last`` (the inverter after ``out_last_q``), ``valid`` (the AND of ``out_valid_q`` and
``run``) and a leaf of free-running ``clk``. The nearest reset net to islands 9 and 18 is 30 um away. Only the port
bit's new net crosses to the driver at x = 156.4 um (37 um). The island's NOR2s, BUF and tie stay free, and 49 spare
flops remain in the other islands.

Clock, taps and routing
~~~~~~~~~~~~~~~~~~~~~~~

The register's clock pin leaves its tie and joins ``clknet_leaf_31_clk_trunk_15843``, the leaf of the output FIFO's
pointers, at its M2 wire above ``write_pointer[0]``'s clock pin, 5.8 um away. The leaf runs on M6 and M7 above, which
stay as they are. Its 24 sinks spread by 1.0 ps at SS, so one more load of about 1 fF moves the leaf's arrival by
about 1 ps and its slew by a few ps, within the 70 ps limit.

Every existing net keeps its wires and vias. The stage routes the new connections in a scratch session of their own,
from the patched layout's DEF: every net with wiring in a window 6 um beyond all the new pins, taps and the port
bit's inverter (x 115 to 162 um and y up to 12 um, which holds the 37 um path to the inverter) is held as fixed wiring,
a tapped net keeps only its new pins and a pin shape laid on its own M2 to M4 wire nearest them, nets outside the
window are dropped, and the router works in M2 to M4 only. The new wiring is then encoded into the patched database
itself: a tapped net's wire gains the new pieces (pieces that lie along its old wire are dropped or cut), and the new
nets and the island's tie net, which lost pins, take theirs whole. The port bit's old tie net loses its wire (M2 and
V1), and that tie is left open; the island's tie net loses wiring in M2 to M4 and V1 to V3, and the stage stops if a
removed wire lies above M4. Thirteen nets gain or take wiring and one loses it, and a check of the final DEF against
the start's proves that every other net keeps every statement of its wiring. The router's rule check and the wiring
check run over the whole die on the final layout.

Masks and timing
~~~~~~~~~~~~~~~~

We expect M2 to M4 and V1 to V3 to change, and M1 and everything from V4 up to stay, which ``[frozen]`` ``layers``
holds in sign-off and the mask table in the hand-off views lists layer by layer. The new paths have the port budgets
of 410 ps: ``out_tready`` to the register's D through ``taken`` and three gates, and the register to
``out_tdata[31]`` through two gates, the 37 um wire, the inverter and the port buffer. We expect over +100 ps at SS
on both. Today the worst output path is ``out_tdata[30]``'s at +173.0 ps and ``out_tready``'s worst path +86.4 ps.
Hold into the register at FF is taken over every path into D: from ``out_tready`` (whose minimum input delay is 0), from ``out_valid_q``, ``out_last_q`` and the reset
synchronizer on other leaves, and the register's own loop. The least of these must stay above the flow's 10 ps
margin, and the island's buffer stays free for a hold fix. The worst setup (+28.0 ps, MAC pair adder) and hold paths
are not touched.

Scan
~~~~

The register is a working register that no chain loads or reads: its SE and SI stay tied and it keeps no scan
connection in either mode, so the chains keep their lengths. In shift it captures its cone like any register, and in
a capture pattern ``out_tdata[31]`` follows its state. Patterns made for the compact derivative expect that bit at 0;
a pattern set for ECO 2 must treat the register as a non-scan flop and mask ``out_tdata[31]`` in capture, and the
faults of its cone are not covered by scan. The scan check names the register.

Result
   ECO 2 meets every target of the derivative on its layout (run ``eco2 sign-off``): no cell added, removed, resized
   or moved, the ports, pins, outline, base layers and V4 to M9 as they were (V7 to M9 in run ``eco2 frozen``), and only
   M2, M3, M4, V1, V2 and V3 changed. Setup is +28.0 ps at SS and hold +25.6 ps at SS and +10.3 ps at FF, the derivative's own paths; insertion
   278.3 ps, skew 47.7 ps and clock-path slew 61.0 ps at SS are the derivative's to 0.1 ps. The tapped leaf's slew went
   from 42.4 to 45.2 ps and its arrival spread from 1.0 to 1.3 ps at SS. Into the register, setup is +184.8 ps at SS
   and hold +35.2 ps at FF. At ``out_tdata[31]``, hold is +100.5 ps at FF and setup +68.8 ps at SS, below the
   expectation: the latest arrival is ``out_tvalid``'s, launched by the reset synchronizer, and it crosses the 37 um
   wire from island 7 to the inverter behind the AOI22. The port is now the block's worst output, still within its
   410 ps budget. Putting the AND beside the inverter instead (island 9's NAND2, with ``out_tvalid`` taken at its port
   buffer and the register's output carried across) would move the long wire off that path.

Two-bank weight derivative at 1.1 GHz
-------------------------------------

The derivative ``hayward_bru_wbank`` keeps two complete networks on chip, so that software can load the next network
while tiles stream and switch to it between two tiles with one control write (see Weight banks in the interface
specification). It is release 2.3's function (the released RTL with ECO 1's patch, the clock-gating patch and ECO
2's patch) with a patch of its own (``wbank/wbank_rtl.patch``), synthesized and laid out anew in release 1.0's outline
with release 1.0's pins. ECO 2's parity register is an ordinary scan flop here. Its limits are the build's with the
new macro's SRAM figure, the standard cells' power at most 12.6 mW, and a second throughput goal,
``bench_switch_tile_cycles`` at most 32,768. It has its own constraints (``constraints/hayward_bru_wbank_*.sdc``,
the build's with the new macro in the derate list), settings (``flow/settings_wbank.tcl``), macro script
(``flow/macro_wbank.tcl``), make rules (``flow/wbank.mk``), views (``views/wbank``) and folder (``build/wbank``).
The floorplan, slice, placement and check scripts take the macro set, the macro script and the MAC band's macro as
settings, whose defaults leave releases 1.0 to 2.3 as they are.

Memory and parameter sets
~~~~~~~~~~~~~~~~~~~~~~~~~

Both banks' weights are in ``u_wmem``, one ``fakeram7_256x256`` behind the wrapper ``bru_sram_256x256``, in place of
``u_wmem0`` and ``u_wmem1``. Two 64-word macros cannot hold two sets of 109 words, and one 256-word macro takes
2,793.0 um2 of outline against 3,112.2 um2 for the pair. The word address is ``{bank, word[6:0]}``, and 109 of each
bank's 128 words are read. The read mux between the two old macros goes, so each MAC column takes its 64 bits of
``rd_out`` straight into its weight register. The macro is clock-gated on its access as in the low-power build.

=================  ======================  =========================================================
pins (R0)          band on the west edge   use
=================  ======================  =========================================================
``rd_out[255:0]``  0.05 to 36.8 um         column ``c`` takes bits ``64c + 63 : 64c``, a 9.2 um stretch
``wd_in[255:0]``   39.7 to 76.5 um         the assembled ring word
address, enables   79.4 to 83.7 um         the sequencer's port, ``clk`` at 83.7 um
=================  ======================  =========================================================

The macro's Liberty gives the 64x256's typical timing (218 ps clock to data), so the column registers see the same
read path as before, and like every macro here it has a typical view only and takes twice the cells' derate.

The parameter table holds two sets of 36 entries of 46 bits (2 x 1,656 flops), written by the packet's bank and read
by the tile's bank. Each entry keeps its own clock gate, so the second set adds about 1,656 scan flops, 36 gates and a
2:1 select on the requantizer's read, and no hold mux. Keeping the parameters in the macro's 19 free words of each bank
would need fewer flops, but the macro has no write mask, so every single-entry write would become a read-modify-write
of the weight port.

The tile's bank is one register in the sequencer, loaded from ``CTRL.WBANK`` when ``L1`` leaves idle and held to the
end of ``L4``, since the next ``L1`` starts only from idle. It drives the weight address's top bit and the parameter
select, and is ``NET_BANK`` in ``STATUS1``. The ring stop writes ``STATUS1`` over a status read's second data word from
two more bits of the status sample.

Floorplan in release 1.0's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, ports, pin shapes and pin order are release 1.0's, copied from its abstract and kept by ``[frozen]``. Every
macro's pin edge faces a channel of rows. Places are lower-left corners in die coordinates (run ``wbank first
floorplan``).

=============  ======  =====================  ===================================================================
macro          orient  place (um)             reason
=============  ======  =====================  ===================================================================
``u_wmem``     R0      142.506, 48.288        flush with the north and east core edges, so its read-data band
                                              (y 48.3 to 85.1) faces west at mid-height, toward the middle of
                                              the die, where ``u_wmem0`` stood and further down
``u_feat0``    MY      1.080, 90.288          as in release 1.0, above the frozen guide pins
``u_feat1``    R0      40.176, 90.288         as in release 1.0, across the 22.4 um feature channel
``u_skip``     MY      58.914, 90.288         where ``u_wmem1`` stood, its back two halos from ``u_feat1``'s, its
                                              pins east toward the feature mux and the write-back
``u_level2``   MY      58.914, 66.720         under ``u_skip``, pins east likewise
``u_map0``     MY      75.060, 1.104          as in release 1.0, across the map channel at the south edge
``u_map1``     R0      93.420, 1.104          as in release 1.0
=============  ======  =====================  ===================================================================

* The plan's first table had ``u_skip`` and ``u_level2`` in the north row east of ``u_feat1``. Side by side they
  would need two pin channels in that row, so we stack them in ``u_wmem1``'s old column with both pin edges east, and
  the rows between them and the MAC band (x 77 to 118 um) hold the feature mux, the write-back and the requantizer.
* MAC band. The four column slices stand against ``u_wmem``'s read-data pins in a band of 24 um (``mac_channel``),
  each column in the rows of its own 64 pins, column 0 lowest: 34 rows a column (35 for column 3), 5 register slots of
  8 between the core grid's M5 straps. The adder trees fall west and south of the slices. The band's 55% placement
  cap and the hold rooms at the macro inputs stay as in release 1.0.
* Weight-word assembly and ``CTRL`` stand in the rows west of ``wd_in`` and the address pins, above the slices, so
  the ring's write data reaches the macro without crossing the MAC band. Placement puts them there without a fence.
* Output FIFO. Releases 1.0 to 2.1 drove the output pins (east edge, y 12.6 to 15.9 um) from a FIFO near the
  blender, about 110 um away. Here a placement fence holds the FIFO's 556 cells in the rows below ``u_wmem`` (x 142.5
  to 175.8 um, y 1.1 to 47.3 um), a few um from the pins, and the wire moves to the FIFO's input side, which has a
  whole cycle.

Clock and power grid
   ``u_wmem``'s ``clk`` pin is at the north end of its west edge (x 142.5, y 132.0 um), about 270 um by Manhattan
   distance from the ``clk`` pin at the southwest corner, as ``u_wmem0``'s was. The tree, its gated branches and the
   macro gates are built as in the compact derivative, at most two macro gates on one tree net. We expect insertion
   near release 2.1's 274 ps and skew near its 37 ps, under the caps of 350 ps and 80 ps. The grid is release 1.0's:
   M5 straps over each macro's M4 rails, joined to the core grid's M6, and the SoC grid's M8 and M9. The weight
   memory's 7.8 mW now enters at one macro against 3.0 mW at each of two. Release 2.1's worst drop was 0.62%, and
   the same grid carrying 7.8 / 3.0 times the current into one macro's straps gives about 1.6% at ``u_wmem`` as an
   upper estimate, against the limit of 2%. Sign-off reports the drop at the macro.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

=========================================  ==============  ===================================================
item                                       area (um2)      basis
=========================================  ==============  ===================================================
macros                                     5,963.1         2,793.0 + 3 x 702.2 + 361.2 + 2 x 351.1, against
                                                           6,282.3 for release 1.0's eight
standard cells at the floorplan            6,100.4         the derivative's netlist at scan-twin size without
                                                           taps, release 2.1's 5,422.2 with about 700 for the
                                                           second parameter set
standard cells, final                      about 6,900     release 2.1's final 6,237.8 (no spares) with the
                                                           second set and about 67 of spares
core                                       22,922.8        52.6% at the floorplan without taps (53.0% with
                                                           them, as the floorplan check counts), about 56% with
                                                           the final cells
=========================================  ==============  ===================================================

The plan's first estimate was about 53% at the floorplan, (5,963 + about 5,500 + about 700) / 22,922.8, from release
2.1's 5,500 um2 of cells at its floorplan. The floorplan check's range is set from the floorplan's own figure, 53.0%
as the check counts it, at 50% to 55%.

Power estimate
~~~~~~~~~~~~~~

The sign-off power is the bench's workload at TT with the requirements' SRAM figures added to each macro. The
requirements give no figure for a 256x256 macro, so the limits take 7.8 mW, scaled from their figures and marked as
an estimate in every report: from 128x64 (1.2 mW) to 256x64 (2.0 mW), 128 more rows cost 0.0125 mW a bit of width, so
the 64x256's 3.0 mW with 192 more rows gives 3.0 + 1.5 x 0.0125 x 256 = 7.8 mW. Scaling 256x64 by width (0.025 mW a
bit from 256x32) gives 6.8 mW, and we take the higher figure for power and for the drop at the macro. Against release
2.1 (33.86 mW, of which 21.83 mW in the macros and 12.03 mW in the standard cells), the macros' part rises by
1.8 mW. The standard cells' part moves by items of both signs: the second set's 1,656 flops and 36 gates are idle
but for their writes, so they add leakage (about 0.04 mW at release 2.1's leakage a flop) and the gates' clock pins
(about 0.1 mW), the read mux and its select go, and the output FIFO by the pins shortens the 35 output wires of
about 110 um but lengthens its 35 input wires by as much. We expect about 12.2 mW with an uncertainty of a few tenths,
which leaves little room under the limit of 12.6 mW, and about 36 mW in all against 47.0 mW. The macros' figures
rest on the SRAM model and are estimates.

Expected timing
~~~~~~~~~~~~~~~

=========================================  ==================================================================
path class                                 expectation at SS
=========================================  ==================================================================
weight read into the column registers      as release 2.1: the same macro timing and the registers at the pins,
                                           without the read mux (one gate less)
MAC pair adder and accumulator             as release 2.1, about +20 ps, the block's worst in every release
requantizer with the parameter select      one more 2:1 select in front of the multiplier, from a register
                                           that is stable through a tile; a few ps less than release 2.1
column 3's slice at the top of the band    its activation broadcast comes from the feature mux north-west of
                                           the band, about 40 um, within the cycle
``u_wmem`` clock pin                       insertion near 275 ps, the latest macro sink with the map pair
output ports                               better than release 2.1's, since the FIFO stands by the pins
ring and scan                              unchanged, 2.0 ns budgets
=========================================  ==================================================================

Result
   The derivative meets every target on its layout (run ``wbank sign-off``, every check of the sign-off command in run
   ``release 3.0``): release 1.0's die, ports, pins and outline, with an abstract equal to release 1.0's; 35.70 mW on
   the workload with 12.31 mW in the standard cells; 21,057 cycles a tile, and 21,079 while the idle bank is loaded and
   the banks switch every two tiles; setup +31.0 ps at SS, hold +28.9 ps at SS and +10.8 ps at FF; insertion 289.5 ps
   and skew 43.0 ps at SS with the SRAM clock pins the latest sinks; clock-path slew 57.7 ps at SS; 0.70% of static
   drop, 0.54% at ``u_wmem``; 53.1% at the floorplan and 56.3% with the final cells. The floorplan's global route
   overflowed on 2 tracks after the placement stage's repair, against 12 for release 2.1. Against the expected timing,
   the weight reads and the slices kept their margins, the output ports gained about 40 ps (worst +212.7 ps), and
   ``out_tready``'s path into the fenced FIFO's read pointer has +55.2 ps against release 2.1's +86.4 ps. The tree
   builder left 17 ungated leaves on three feeds for seven SRAM gates, so each gate stands by its macro and is driven
   from its feed's driver through a buffer of its own (run record ``wbank layouts``); sharing the feeds unbuffered
   had put the clock-path slew at 86.2 ps.

Halt and restart in every configuration
---------------------------------------

The halt was mended in the files that every configuration builds from (``bru_config``, ``bru_out_fifo``,
``bru_blender``), so every configuration is synthesized and laid out again. The rule and the restart are in the
interface specification, section Halt, and the review of the change in ``doc/design_review.rst``.

Function and RTL
~~~~~~~~~~~~~~~~

* ``bru_config`` drops a control word with ``ENABLE`` = 1 while ``HALTED`` is set or a halt comes on its edge. A word
  with ``CLEAR`` = 1 and ``ENABLE`` = 0 (the restart) clears the sticky flags and drives ``flush`` as a halt does.
  No register is added.
* ``bru_out_fifo`` keeps its output registers through a flush and loads no beat in the flush's cycle. ECO 1's
  start-of-tile flag is loaded with its beat from ``out_last_q`` and one new register (no beat loaded since a reset
  or flush), in place of moving on the taken beat, so a beat that waits through a flush keeps its flag.
* ``bru_blender`` counts a beat that waits through a flush in its occupancy, so that ``BUSY`` stays high until the
  sink takes it, and counts every taken ``out_tlast`` beat in ``TILES``.
* The patches of ECO 1, ECO 2, the clock gating and the two-bank derivative are carried onto the mended files with no
  other change.

Layouts
~~~~~~~

The changed logic is a few gates on the control word's decode, the flush's fan-in and the output registers' load,
all far inside the cycle, so each configuration is laid out with its own scripts and settings as before. Release 1.1
and release 2.3 had been made as ECOs on the routed databases of release 1.0 and of the compact derivative. ECO 1's
cone changes with the mend, and both databases change with the new netlists, so both are laid out anew: release 1.1 with release 1.0's
scripts, settings, outline and pins (``make eco1-gds``), and release 2.3 with the compact derivative's
(``make eco2-gds``). Their sign-off configurations keep the ports, pins, pin order and outline of the layout that
they replace. The ECO stages (``flow/eco1.tcl``, ``flow/eco2*.tcl``, ``flow/eco2_splice.py``, ``flow/eco2_masks.py``,
the pictures' scripts and ``checks/eco_wiring.py``) stay in the tree outside the build, as they ran at commit
``cf38185`` (release 3.0).

Release 1.0's pins had been placed by rule at its first layout, and a layout of a new netlist places them elsewhere.
Every layout in release 1.0's outline therefore copies the pins from release 1.0's released abstract, which the SoC
floorplan holds, and every abstract stays byte for byte as released.

Result
   The seven layouts meet every target (run ``release 3.1``, with the figures of the README's table). The
   ``Result`` paragraphs of the sections above give each configuration's figures at its first sign-off, on the layouts
   before this change. Three layout passes decided something (run record ``halt layouts``): release 1.0's pins are
   copied from its released abstract, the scan stitch moves the ``ring_clk`` branches where the chain cuts need it,
   and the compact derivative's SRAM gates take a buffered feed each, which brought its clock-path slew from 78.3 ps
   to 55.5 ps at SS. The restart's flush joined the shift constraints' hold exception.
