Two-bank derivative: first floorplan
====================================

What was run
------------

Run ``wbank first floorplan`` is ``make wbank-place`` on commit ``0d3f287``'s scripts with
``flow/settings_wbank.tcl`` and the derivative's synthesized netlist: release 1.0's outline and pins from its
abstract, the seven macros by ``flow/macro_wbank.tcl``, the column slices against ``u_wmem``'s read-data pins in a
24 um band, chains by gated branch and spare islands on a 20 um grid. It was judged at the placement stage's global
route, by the band densities (``runs/band_density.tcl`` on ``2_place.odb`` through the layout tool, see tools/), the
slice placement and the placement picture. A first placement without the output FIFO's fence was judged on its
picture alone and not taken further. The timing of the slices and of ``u_wmem``'s pins comes from the layout built
on the same floorplan (run ``wbank second layout``, runs/36), read from the sign-off tool's timing tables.

Floorplan
---------

::

    outline: cells 6100.4 um2, macros 5963.1 um2, core 174.690 x 131.220 um, utilization 52.6%
    pins copied from views/hayward_bru.lef: 256
    column 0: 5 of 8 register slots, 34 rows
    column 3: 5 of 8 register slots, 35 rows
    slice registers fixed: 1088
    fence: u_blender.u_fifo., 556 cells below u_wmem
    spare islands: 55, cells 605, area 66.6 um2 (1.04% of standard cells)

The floorplan check reads 53.0% with the taps, and the slice check after routing finds every one of the 1,088
registers at its site in bit order (largest offset 0.000 um). The power grid stage warns once that the rail row just
below ``u_wmem`` (y 47.25 um, x 136.6 to 175.8 um) has no via up over two strap pitches; the compact derivative's
grid warned twice in the same way, and sign-off's ``grid`` and ``ir`` judge it.

=====================================  ================  ================  ==================
figure, placement stage                release 1.0       release 2.1       two-bank
=====================================  ================  ================  ==================
global-route overflow (tracks)         32                12                2
first-pass overflow (tracks)           4,412             5,005             3,570
read-data band cell density            49.8%             50.1%             46.9%
write-data band cell density           n/a               n/a               36.2%
wire length at global route (um)       n/a               316,845           317,674
=====================================  ================  ================  ==================

The band is 24 um west of ``u_wmem`` from 2.7 um below ``rd_out[0]`` to 2.7 um above ``rd_out[255]``, and the
column bands are the same for each column's 64 pins: 45.0%, 48.3%, 49.8% and 45.1% for columns 0 to 3. With one
weight macro the read data no longer crosses a channel between two macros, so the band that overflowed in every
earlier floorplan carries only the columns' own wiring, and the overflow left after the placement stage's repair is
2 tracks on 2 edges, against 12 in release 2.1.

Picture
-------

Without the fence the placer put the output FIFO where releases 1.0 to 2.1 had it, at x 45 to 62 um and y 35 to
50 um, next to the blender and about 110 um from the output pins. With the fence the FIFO's 556 cells stand in the
rows below ``u_wmem`` at x 142 to 150 um, 5 to 25 um from the pins. The column slices and their adder trees stand in
front of ``u_wmem``'s read-data pins with column 0 lowest, ``CTRL`` and the weight-word assembly above them in front
of ``wd_in``, the feature mux, write-back and requantizer between ``u_skip`` and the band, and the parameter table's
two sets in the middle of the die and south-east of the map pair.

Timing of the slices and the weight macro
-----------------------------------------

Worst slacks at SS (setup) and FF (hold) in functional mode, from run ``wbank second layout``:

=====================================================  ===========  ==========
endpoint                                               setup, SS    hold, FF
=====================================================  ===========  ==========
column 0 slice registers                               +87.7 ps     +13.1 ps
column 1 slice registers                               +66.9 ps     +14.0 ps
column 2 slice registers                               +105.1 ps    +17.0 ps
column 3 slice registers (top of the band)             +96.3 ps     +15.3 ps
weight registers from ``rd_out``                       +537.8 ps    n/a
``u_wmem`` pins (gate enable, write data)              +305.9 ps    +50.1 ps
=====================================================  ===========  ==========

The slice registers' worst setup paths are the accumulators' own add, as in every release. ``u_wmem``'s clock pin is
the latest sink of ``clk``, at 279.8 ps insertion at SS by the project's tree check, with the skew over all sinks at
30.2 ps. The plan's floorplan table was kept except for ``u_skip`` and ``u_level2``, which stand one above the other in
``u_wmem1``'s old column rather than side by side (reason in the plan).
