Compact first floorplan and layout
==================================

What was run
------------

Run ``compact first floorplan`` is ``make compact-place`` on commit ``d30e18e``'s scripts with
``flow/settings_compact.tcl`` (core 158.166 x 115.290 um, feature channel 10 um, ``u_level2`` on the south edge,
pins by ``flow/ordered_pins.tcl``), chains still stitched by band. It was judged at the placement stage's global route
(layer adjustment 0.25), by the MAC channel's register slots and read-data band density and by the placement picture,
before anything else was built on it. Run ``compact first layout`` took the same floorplan through the tree,
routing and finish (``make compact-gds``) and a whole sign-off run without views or record (``signoff run
signoff/hayward_bru_compact.toml -j 4 --out build/compact/trial1``, 39 minutes). Release 1.0's and release 2.1's
figures at the same stage come from their own build folders.

Floorplan
---------

The floorplan script found the north row too long for ``u_skip`` and placed the row with the feature channel at its
setting and the rest in the MAC channel::

    outline: cells 5422.2 um2, macros 6282.3 um2, core 158.166 x 115.290 um, utilization 64.2%
    north row: 176.66 um does not fit, so u_skip and u_level2 move down the east edge
    channels: feature 10.000 um, MAC 46.226 um
    column 0: 12 of 16 register slots, 13 rows
    column 1: 15 of 16 register slots, 11 rows
    pins placed in the order of views/hayward_bru.lef: 256

All four column slices were placed (1,088 slice registers fixed). The floorplan check reads 64.6% with the taps and a
core aspect of 1.372. The plan's estimate of 17 slots assumed a strap phase that the grid does not have; 16 leave one
to spare for the widest columns.

=====================================  ================  ================  ==================
figure, placement stage                release 1.0       release 2.1       compact
=====================================  ================  ================  ==================
global-route overflow (tracks)         32                12                15
worst edge (tracks over)               3                 2                 3
read-data band cell density            49.8%             50.1%             51.9%
WNS at SS, func, placement (ps)        n/a               -22.9             -12.5
TNS (ps)                               n/a               -106.3            -24.8
wire length at global route (um)       n/a               316,845           320,024
=====================================  ================  ================  ==================

Every overflowed edge lies in the read-data band of the MAC channel, as in release 1.0's run ``MAC channel``. The
band is 44.24 um wide here against 48.34 um, and its density stays under the placement screen's 55% cap. The picture
shows the column slices under the weight macros' read-data pins with their adder trees north and south, the layer
slices beside the west pins, the output FIFO below ``u_skip`` next to the output pins, and the map read logic in the
map channel. The requantizer lanes and the parameter table split into a west and an east group on either side of the
maps, as in release 1.0. The feature channel stays almost empty.

First layout
------------

With the chains stitched by band, the tree and repair added 4,156 hold buffers (3,189 at the tree stage, 967 at
global route), against 4,883 in release 2.1. The whole sign-off run failed only ``rebuilt`` (no views yet) and
``record`` (no row yet)::

    SIGNOFF FAIL hayward_bru_compact (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults
    setup/func/SS  0.025079 ns, u_column_3.activation_q[41]$_DFF_P_/QN to u_column_3.product_q[94]$_DFF_P_/D
    hold/func/FF   0.009655 ns
    drop/VDD       0.54286 % (at most 2), 3.8 mV at u_level2.u_ram

=====================================  ================  ==================
figure                                 release 2.1       compact first
=====================================  ================  ==================
die area (um2)                         23,588.3          18,830.3
utilization with the final cells       54.6%             68.6%
standard-cell area (um2)               6,237.8           6,160.0
placed cells                           41,496            39,838
power, standard cells (mW)             33.86, 12.03      33.81, 11.98
setup SS / hold SS / hold FF (ps)      +23.9 / +30.8 /   +25.1 / +27.9 /
                                       +10.4             +9.7
clock insertion / skew at SS (ps)      274.3 / 37.2      225.7 / 31.9
static IR drop                         0.62%             0.55%
wire length (um)                       250,944           259,234
=====================================  ================  ==================

The first outline and arrangement were kept. The next layout stitches by gated branch and adds the spare islands.
