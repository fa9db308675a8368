Compact layouts
===============

What was run
------------

After run ``compact first floorplan`` the derivative's layout was built four more times on the same floorplan, each
with ``make compact-route`` and the project's checks (``make compact-checks``) on the final database, to decide the
scan stitching, the spare islands and the feed of the SRAM gates. The stitching and the islands were first tried on
release 2.1's build in scratch folders (``build/stitch_dev``, ``build/spares_dev``), with the build's floorplan and
global placement unchanged.

Scan stitching by gated branch
------------------------------

Release 2.1 stitched by band, so 3,383 of its scan links join flops behind different clock gates. Stitching by branch
(``scan_order branch``) orders the 75 clock branches along a serpentine and cuts the list at branch boundaries where
the chains' spread allows.

=====================================  ================  ================  ================  ================
figure                                 build, band       build, branch     compact, band     compact, branch
=====================================  ================  ================  ================  ================
links between clock branches           3,383             71                n/a               73
chain lengths (flops)                  979-980           960-999           979-980           979-981
lockup latches                         4                 2                 n/a               2
hold buffers after routing             4,883             3,859             4,156             3,229
scan inputs at the end of a buffer     1,318             65                n/a               n/a
  chain
SRAM inputs at the end of a chain      2,585             2,832             n/a               n/a
=====================================  ================  ================  ================  ================

On the build most of the buffers that remain guard the SRAM inputs, which need 50 ps of hold with the 20 ps of
extra uncertainty at their pins, so stitching alone could not halve the count. The first cut rule allowed a spread of
5% and took a third branch-boundary cut for 3.9% of spread; the derivative takes a spread of 1% (setting
``scan_cut_spread``), which costs two links and leaves each chain room for the flops of a later fix.

Spare islands and the SRAM gates' feed
--------------------------------------

With spare islands on a 20 um grid in release 2.1's outline, the tree script fed six SRAM gates from one leaf's parent
net (``clknet_leaf_8_clk_trunk_15622``, a BUFx6f with nine loads spread over about 100 um), and the clock-path slew
reached 116.1 / 98.6 / 92.1 ps at SS / TT / FF against 70 ps. Without islands the same build reads 55.3 ps: the islands
only move the tree, and the tree script's choice of feed is what fails. In the derivative three gates shared one net
in the first layout.

=====================================  ================  ================  ================
derivative, islands at 18 um           one gate a net,   rising cap        at most two
                                       where it can                        gates a net
=====================================  ================  ================  ================
result                                 stops: 17 leaves  feat0's gate fed  kept
                                       have 5 feeds      from the east
clock-path slew at SS (ps)             n/a               69.3              61.0
insertion / skew at SS (ps)            n/a               280.7 / 50.8      278.3 / 47.7
hold buffers after routing             n/a               4,085             3,639
setup / hold at global route (ps)      n/a               +19.9 / +10.1     +19.0 / +10.9
=====================================  ================  ================  ================

The derivative keeps ``macro_gates_per_feed`` at 2. The islands (50, 60.5 um2, 1.06% of the standard cells at
placement) come through every later stage unchanged, and every standard cell lies within 12.2 um of one. The islands
and the cap cost 410 hold buffers against the branch-stitched layout without islands, mostly at the SRAM inputs,
whose clocks now come from farther feeds. The latest sink is ``u_wmem0``'s clock pin, whose gate shares its feed with
``u_wmem1``'s across the MAC channel.
