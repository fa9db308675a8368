Hold room at the macro inputs, and placed timing
================================================

What was run
------------

``make place FLOW_DIR=build/flow-fe THREADS=4`` at commit 5533412, and its placement stages again with
global placement seeds 2 and 3 (scratch copy). ``signoff run`` with ``--only grid,macros,placement`` on
the placed DEF through a scratch configuration.

Change
------

Each macro gets a 20% density cap during global placement along the span of its input pins on its pin
edge. Its depth keeps five ``BUFx2_ASAP7_75t_R`` an input free, at least the 1 um halo. The caps are removed
after global placement, since the placement check counts fixed taps under a blockage as faults (DPL-9532).

=============================  ========  ====================  ======================
macro                          inputs    room kept (um2)       strip (um)
=============================  ========  ====================  ======================
``u_wmem0``, ``u_wmem1``       264       96.2                  4.45 x 27.05
``u_feat0``, ``u_feat1``,      74        27.0                  1.51 x 22.30
``u_skip``
``u_level2``                   73        26.6                  2.91 x 11.45
``u_map0``, ``u_map1``         42        15.3                  1.00 x 23.21
=============================  ========  ====================  ======================

Results
-------

The weight macros' strips hold 5.9 um2 of cells in 120.4 um2 after placement, and ``u_feat0``'s 4.5 um2 in
33.7 um2. Placement, grid and macros passed in the sign-off tool.

=========================  ======================  ======================
figure, seeds 1, 2, 3      without the room        with the room
=========================  ======================  ======================
overflow (tracks)          10, 10, 8               17, 18, 18
WNS at SS, func (ps)       0.0, -7.5, 0.0          0.0, -16.0, -18.0
=========================  ======================  ======================

The room at the weight macros pushes logic into the middle of the write-data band, where the 256
write-data nets cross the channel to both macros, and the new overflow lies there (tightest area
(110.6, 114.0) to (112.9, 116.3) um, 92%).

Worst clk endpoints at seed 1 (slack in ps):

=====================================================================  =====
path                                                                   slack
=====================================================================  =====
``u_column_1.activation_q[60]`` to ``product_q[126]``, 8x8 product      4.5
``u_requant.lanes[3].sum_in_q[0]`` to ``biased_q[11]``                 5.7
``u_requant.lanes[3].low_q[8]`` to ``scaled_q[41]``, 25x16 product     10.4
``u_column_2.product_q[17]`` to ``pair_q[16]``, four-product sum       12.3
=====================================================================  =====

Not run
-------

No clock tree, hold repair or routing, so how many hold buffers the inputs take is not measured. Path
reports of seeds 2 and 3 were not kept.
