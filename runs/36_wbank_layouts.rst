Two-bank derivative: layouts
============================

Three layouts on the floorplan of run ``wbank first floorplan`` decided something before the sign-off. Each was
``make wbank-gds`` and ``signoff run signoff/hayward_bru_wbank.toml --only slack,electrical[,clocks] -j 8`` into its
own folder; the second also had a whole sign-off run, and the project's checks on it decided the third.

First layout: shift hold on the new configuration registers
-----------------------------------------------------------

Run ``wbank first layout`` was built from the RTL patch's first version, before the ring stop held ``STATUS1``'s bits
(below). Functional timing passed at every corner, setup +34.6 ps at SS, and the shift mode failed hold::

    fail hold/shift/FF: -0.058073 ns (at least 0), u_cfifo.entry[7][2]$_DFFE_PP_/QN to u_config.wbank$_SDFFE_PP0P_/D;
         2 of 19728 endpoints miss, by 0.1009 ns in all

The two endpoints are ``u_config.wbank`` and ``u_config.write_bank``, new registers of the configuration that take
functional data from the crossing FIFO's ``ring_clk`` entries. In shift both clocks come from one waveform and the
D pin of a scan flop captures nothing while ``scan_en`` is high, so the shift constraints already except the hold of
every such D pin of the configuration (``wt_data``, ``write_addr``, ``enable`` and the rest). The derivative's shift
constraints add the two new ones to that list, with the reason that stands above it. No layout change was needed.

Second layout: three macro gates on one feed
--------------------------------------------

The design review (case B8) asked that ``STATUS1`` come from the same sample as the read's ``STATUS``, so the ring stop
now holds ``STATUS1``'s two bits from the first placeholder, two more flops. With that netlist the tree stage stopped::

    ungated leaf buffers of clk: 17
    u_wmem.u_ram/clk gated by u_wmem.u_gate.u_icg, fed from clknet_leaf_12_clk_trunk_15868
    ...
    Error: cts.tcl, 251 no leaf of clk can feed the clock pin u_feat0.u_ram/clk

The tree's 17 ungated leaves hang from three feeds only, and the cap of two macro gates a feed (set for the compact
derivative, whose tree had five feeds for eight gates) leaves no room for the seventh. The macro step now raises the
cap by one for a gate once every feed carries it, and the clock-path slew checks judge the result: ``u_feat0``'s gate
joined ``u_wmem``'s and ``u_skip``'s on feed 12. Releases 1.0 to 2.3 never reach that branch, and their six final
DEFs were rebuilt byte for byte with the changed script.

Run ``wbank second layout`` then passed every functional and shift check of ``slack``, ``electrical`` and
``clocks``, and the project's checks on it pass:

=========================================  ====================  ====================
figure                                     first layout          second layout
=========================================  ====================  ====================
setup, func, SS                            +34.6 ps              +24.0 ps
hold, func, SS / FF                        passed (not kept)     +27.7 / +10.5 ps
hold, shift, FF                            -58.1 ps              +10.5 ps
worst setup path                           n/a                   ``out_tready`` to the output FIFO's read pointer
worst output port, setup at SS             n/a                   ``out_tvalid`` +224.8 ps
clock insertion / skew at SS (tree check)  n/a                   279.8 / 30.2 ps, latest sink ``u_wmem``'s clock pin
clock-path slew SS / TT / FF               n/a                   58.0 / 50.1 / 46.3 ps
hold buffers                               n/a                   4,270
=========================================  ====================  ====================

The worst setup path now enters at ``out_tready``, whose 410 ps input delay leaves about 470 ps for the port buffer,
the taken term and the read pointer's increment in the FIFO's strip below ``u_wmem``; it was +86.4 ps in release
2.1 with the FIFO next to the blender. The output ports gained about 50 ps over release 2.1's worst (+173.0 ps at
``out_tdata[30]``). The widest clock slew is at ``u_wmem``'s clock pin, whose gate shares feed 12 with two others, at
58.0 ps against the limit of 70 ps, as the project's clock checks read it on the first layout.

A whole sign-off of the second layout (``signoff run ... -j 10 --record`` in a clean checkout of ``96095ce``, 29
minutes) then gave ``SIGNOFF PASS hayward_bru_wbank: 31 passed``, frozen 4 of 4 and faults 4 of 4, with the figures
of the table above, 35.57 mW (12.18 mW in the standard cells) and 0.63% of drop. Its record was not kept, because
the project's checks on the same layout failed: the clock-path slew check, which the sign-off command does not make,
read 86.2 ps at SS against the limit of 70 ps on 9 pins, and the insertion 296.5 ps with 49.9 ps of skew. (The
insertion, skew and slew in the table above came from the first layout's checks.)

Third layout: a buffer at each gate's feed
------------------------------------------

The nine pins were the three macro gates on feed 12 and the four other sinks of that feed, and ``u_feat1``'s gate and
clock pin::

    over 85.4 ps u_wmem.u_gate.u_icg/CLK
    over 83.9 ps u_skip.u_gate.u_icg/CLK
    over 76.2 ps u_feat0.u_gate.u_icg/CLK
    over 75.4 ps clkbuf_2_0__f_clk_trunk_15868/A
    over 86.2 ps u_feat1.u_ram/clk

Feed 12 is one BUFx6f at (60.8, 63.7) um whose net ran to gates at x 19, 79 and 112 um near the north edge, about
150 um of wire, and every sink on it saw the slow edge. ``u_feat1``'s gate stood halfway between its leaf at the
south-east and its macro pin at the north-west, with its macro buffer driving the other half. Each macro gate now
stands beside its macro pin, takes the feed whose driver is nearest (with no cap, since a feed then carries only one
buffer input a gate, beside its driver), and a BUFx12f at that driver drives the wire to the gate (setting
``macro_feed_buffer``; releases 1.0 to 2.3 leave it unset). A first try kept the nearest-leaf choice and left
``u_feat1``'s gate at 82.1 ps behind a 190 um wire from the south-east feed; the nearest driver cut that.

=========================================  ====================  ====================
figure (project checks, SS)                second layout         third layout
=========================================  ====================  ====================
clock-path slew SS / TT / FF               86.2 / n/a / n/a      57.7 / 48.1 / 45.0 ps
pins over 70 ps                            9                     0
insertion / skew                           296.5 / 49.9 ps       289.5 / 43.0 ps
latest sink                                ``u_feat1``'s clock   ``u_skip``'s clock pin
setup / hold after routing (flow, SS)      +5.7 / +10.6 ps       +15.4 / +10.8 ps
hold buffers                               4,270                 3,840
=========================================  ====================  ====================

The third layout is the one signed off (run ``wbank sign-off``).
