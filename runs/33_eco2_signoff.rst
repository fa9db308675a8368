ECO 2 sign-off
==============

What was run
------------

Run ``eco2 sign-off``: ``signoff run signoff/hayward_bru_eco2.toml -j 8 --record`` in the working checkout on the
layout that commit ``be76b68``'s scripts build (``make eco2-release-views`` first, 31 minutes for the sign-off run),
then the project's checks on the same layout (``make eco2-checks eco2-check-spares eco2-check-spares-fails
eco2-check-wiring eco2-check-wiring-fails``) and ``make eco2-timing``. The run wrote ECO 2's 16 figures into
``runs/signoff.csv``. The compact derivative's figures are from its run ``compact layout`` on the same start layout
(final DEF ``d5fff4a9...``). The ``[frozen]`` table then gained V7 to M9 in ``layers`` and a goal on ``nets_rerouted`` (at most 14). Run
``eco2 frozen``, ``--only frozen,goals`` on the same layout, passed ``frozen`` 15 of 15 and the five goals on the
ECO's own figures (``nets_rerouted`` 14); the other four goals need a whole run's figures and report an error under
``--only``. ``make release`` checks them all again.

::

    SIGNOFF PASS hayward_bru_eco2: 31 passed; not applicable: antenna, levels, record
    figures: ... cell_area_um2=6207.5 wire_length_um=2.5066e+05 power_mw=33.733 setup_slack_ns=0.027983
      hold_slack_ns=0.010261 std_cell_power_mw=11.91
    frozen: ports, pins, pin_order, outline, base_layers, layer/V4 ... layer/M7: 0 changes each
    goals cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0)
    mutants: survivors bru_map_fetch.sv:99 and bru_sram_256x32.sv:18, as in the build (28 of 30, 20 of 20)
    faults: 3 of 3 caught

Compact derivative and ECO 2
----------------------------

=========================================  ======================  ======================
figure                                     compact derivative      ECO 2
=========================================  ======================  ======================
spares used / free                         0 / 550                 7 / 543 (island 7)
free spare flops                           50                      49
cells added / removed / resized / moved    n/a                     0 / 0 / 0 / 0
nets rerouted                              n/a                     14
masks changed                              n/a                     M2, M3, M4, V1, V2, V3
wire length (um)                           250,611.6               250,663.8
vias                                       373,026                 373,076
setup at SS / FF (ps)                      +28.0 / +263.3          +28.0 / +251.8
hold at SS / FF (ps)                       +25.6 / +10.3           +25.6 / +10.3
``out_tready``, setup / hold at SS (ps)    +86.4 / +119.6          +86.8 / +100.0
``out_tready``, hold at FF (ps)            +53.8                   +35.2
``out_tdata[31]``, setup SS / hold FF      constant                +68.8 / +100.5
worst output port, setup at SS (ps)        +173.0 (bit 30)         +68.8 (bit 31)
insertion / skew at SS (ps)                278.3 / 47.7            278.3 / 47.7
clock-path slew SS / TT / FF (ps)          61.0 / 47.4 / 41.7      61.0 / 47.4 / 41.7
tapped leaf: slew / spread SS (ps)         42.4 / 1.0              45.2 / 1.3
tapped leaf: slew / spread FF (ps)         26.5 / 1.0              28.0 / 1.2
power, TT (mW)                             33.731                  33.733
standard cells (mW)                        11.908                  11.910
static IR drop                             0.58%                   0.58%
router's rule check, whole die             0                       0
=========================================  ======================  ======================

The worst setup at FF moved from an ``out_tready`` path (+263.3 ps) to ``out_tdata[31]`` (+251.8 ps). Wire length grew
by 52 um: 56 um of new wire (37.1 um of it to the port bit's inverter) less the island's old tie wiring. The new
connections, from the stage's log: ``taken`` 1.09 um, ``last`` 3.00 um, ``run`` 0.35 um, the clock leaf 5.82 um,
``valid`` 0.21 um, the new nets inside the island 0.47 to 1.71 um each, ``eco2_bit31_n`` 37.06 um, and the island's
tie net 2.99 um.

New paths
---------

From the sign-off run's own slack rows (``make eco2-timing``):

====================================  ===============  ===============  ===============
endpoint, check                       SS (ps)          TT (ps)          FF (ps)
====================================  ===============  ===============  ===============
register D, setup (from out_tready)   +184.8           +279.7           +332.6
register D, hold (from out_tready)    +100.0           +57.4            +35.2
out_tdata[31], setup                  +68.8            +186.5           +251.8
out_tdata[31], hold                   +214.4           +143.6           +100.5
====================================  ===============  ===============  ===============

The setup at ``out_tdata[31]`` starts at the reset synchronizer (``u_rst_sync.stage2``): ``run`` crosses the die to
the AND that makes ``out_tvalid``, and from there the path takes the AOI22, the 37 um M4 net, the inverter and the
port buffer. The plan expected over +100 ps; the port is now the block's worst output, within its 410 ps budget.

Worst paths
-----------

The derivative's own paths are unchanged. From the sign-off reports (``runs/timing_excerpt.py``):

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 32

   * - path
     - slack (ps)
     - what limits it
     - next
   * - ``u_mac_array`` column 3, ``product_q`` to ``pair_q``, setup SS
     - +28.0
     - the pair adder's carry-save ripple of LVT full adders, as in the compact derivative
     - SLVT on the ripple, in a later layout, not in a metal-only fix
   * - ``out_tdata[31]``, setup SS
     - +68.8
     - ``out_tvalid`` from the reset synchronizer, then the AOI22 and 37 um of M4 to the inverter
     - the AND beside the inverter (island 9's NAND2) with ``out_tvalid`` tapped at its port buffer and the
       register's output carried across
   * - register D, hold FF
     - +35.2
     - ``out_tready`` with 0 ps of minimum input delay through the taken AND and three gates
     - none needed; the island's buffer is free for hold
   * - scan link at a chain cut, hold FF
     - +10.3
     - as in the compact derivative
     - none needed

DRC windows
-----------

The sign-off command's DRC ran its deck on 41 of the die's 204 windows (``--seed`` draws others), with 0 violations.
Two of them (32 and 35) hold new metal of the ECO: by area, 98.3% of the new M4, 66.0% of the new M2 and 37.8% of the
new M3, and 50 to 67% of the new vias. So the sign-off windows covered the changed nets in part, not whole. The
router's rule check on the final layout covers the whole die and found 0 violations, and the wiring check 0 faults.
Its stricter reading, which it reports and does not count, finds 2,457 staggered line ends against the compact
derivative's 2,456 and the same 625 cuts at tight line ends.
``runs/drc_window_cover.py`` computes the share: the new metal (the ECO's GDS less the compact derivative's, layer
by layer) against the shapes of each window's GDS.

What was not checked
--------------------

No pattern set exists, so the register's effect on capture patterns (``doc/design_review.rst``, Y1) is written down
and not tested. The new paths' figures rest on the SRAMs' typical views like every figure of the block. The model's
count of halt-cycle beats is exercised with one such beat.
