source flow/settings_lp.tcl
unset pin_abstract

# FLOORPLAN
# 2,929 sites by 427 rows, near 4:3, in a die of 160.326 x 117.45 um (18,830 um2, 80% of release 1.0's at most).
set core_outline {158.166 115.290}
# The feature channel at its minimum, so that the rest of the north row goes to the MAC channel (46.2 um, 17 register
# slots on the M5 straps for the 15 that columns 1 and 3 need).
set feature_channel 10.0
set level2_edge south
# The build's netlist in the smaller core: 64.6% by the plan's area budget, with 2 points either way.
set utilization_range {62.5 66.5}

# PINS
# Release 1.0's ports in release 1.0's order on each edge, placed by the derivative's own rules. scan_in keeps its
# distance from the east end, since its distance from the map pair would put it beyond the die.
set pin_order_abstract views/hayward_bru.lef
set south_pin_anchors {clk west rst_n west ring_* middle scan_en middle scan_out* middle scan_in* east}

# SCAN
# Chains by gated clock branch, so that few links join flops whose clocks arrive at different times. The cuts keep
# the chains within 1%, which leaves each chain room for the flops of a later fix inside the 5% target.
set scan_order branch
set scan_cut_spread 0.01

# SPARE CELLS
# Islands for a metal-only fix, on a grid over the rows after global placement, each within 15 um of every cell.
set spare_pitch 18.0
set spare_mix {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1
               OAI22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}

# CLOCK TREE
# At most two macro gates on one tree net, which keeps the net's edge within the clock-path slew limit. The tree can
# have as few as three feeds for the eight gates, and then a feed carries three gates spread across the MAC channel
# and the slew at the gates passes the limit, so each gate stands by its macro, takes the feed whose driver is
# nearest, and a buffer at that driver drives the wire to it, as in the two-bank derivative.
set macro_gates_per_feed 2
set macro_feed_buffer BUFx12f_ASAP7_75t_SL
