First placement: slices crowded the routing, then timing at SS
==============================================================

What was run
------------

``make place`` on the netlist of 35,697 cells: floorplan, grid, scan swap, bit slices, timing-driven global
placement at a target density of 0.62, stitching into eight chains, detailed placement and ``repair_design``.
Timing is the flow's constraints at SS with 5% derates and the clocks' uncertainty, on estimated wires and ideal
clocks. Congestion is a global route with the kit's layer adjustment of 0.25, run after the database is written.

What failed
-----------

With the four stages of each layer slice packed side by side, one register a row beside each west pin, global
routing overflowed at the west edge::

    violation type: Horizontal congestion
        comment: capacity:18 usage:22 congestion:4
        bbox = (5.7000, 57.0000) - (6.2700, 57.5700) on Layer -

The MAC column slices, packed two sites apart, also made the channel the tightest area of the die at 108%.

Fix
---

A gap of 2.0 um now separates the stages of a layer slice, and 1.0 um separates the registers of a MAC column
slice, for the logic between them. The remaining overflow lies in the MAC channel.

====================================  ==============  ==============
figure                                packed slices   spread slices
====================================  ==============  ==============
global route overflow (tracks)        115             32
tightest area                         98%             94%
WNS, clk (ps)                         -19.7           -22.1
TNS (ps)                              -86.1           -73.1
====================================  ==============  ==============

A density of 0.50 gave -33.7 ps and 23 tracks of overflow, and 0.75 gave -35.7 ps and 49, so 0.62 stays. These
differ by more than one placement's noise only in TNS.

Placed design
-------------

After the floorplan change of the same round (spare row width split between the feature and MAC channels, see
the floorplan record), on the netlist of 35,469 cells:

===================================  ===================
figure                               value
===================================  ===================
standard cells (taps aside)          37,243
cell area                            6,015.5 um2
taps and end caps                    2,850
scan flops                           7,837, in 8 chains of 979 to 980
lockup latches                       4
SLVT cells                           1,530 (4.1%)
utilization (cells and macros)       54%
WNS / TNS at SS, func                -12.7 ps / -34.0 ps
global route overflow                31 tracks, tightest area 97%, in the MAC channel
===================================  ===================

Worst endpoints by unit:

===========================  =========  ====================================================
unit                         slack ps   path
===========================  =========  ====================================================
MAC columns                  -12.7      ``product_q`` to ``pair_q``, the sum of four products
MAC columns                  -3.1       ``weight_q`` to ``product_q``, the 8x8 product
requantizer lanes            6.7        ``biased_q`` to ``low_q``, the 25x16 product
interpolation                38.9       ``corner`` to ``product``
blend lanes                  42.4       ``high1`` to ``rest3_6``
sequencer                    43.8       ``layer`` to ``read_ce``
===========================  =========  ====================================================

Not run
-------

No clock tree, so clock skew, insertion delay and hold are not known here, and no timing at the fast corner.
