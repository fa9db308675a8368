source flow/settings_lp.tcl

# FLOORPLAN
# Release 1.0's outline and pins, with seven macros: both networks' weights in one 256-word macro at the east edge.
set macro_wrappers {u_feat0 u_feat1 u_wmem u_skip u_level2 u_map0 u_map1}
set macro_placement flow/macro_wbank.tcl
set macro_orientations {u_feat0 MY u_feat1 R0 u_wmem R0 u_skip MY u_level2 MY u_map0 MY u_map1 R0}
set macro_count 7
# Release 1.0's feature channel, so that u_feat1 stands where it stood.
set feature_channel 22.376
set utilization_range {50.0 55.0}

# MAC BAND
# The column slices stand against u_wmem's read-data pins, in a channel of mac_channel um west of its pin edge.
set mac_read_macro u_wmem
set mac_facing_macro ""
set mac_channel 24.0

# OUTPUT FIFO
# In the rows below u_wmem at the east edge, by the output pins, so that the FIFO drives them from a few um.
set unit_fences {u_blender.u_fifo. u_wmem}

# SCAN
# Chains by gated clock branch, cut within 1%, as in the compact derivative.
set scan_order branch
set scan_cut_spread 0.01

# SPARE CELLS
# Islands for a metal-only fix, on a grid over the rows after global placement, each within 15 um of every cell.
# A 20 um pitch gives about 1% of the standard-cell area in this outline.
set spare_pitch 20.0
set spare_mix {NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 1
               OAI22x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}

# CLOCK TREE
# At most two macro gates on one tree net, which keeps the net's edge within the clock-path slew limit. The tree here
# has few feeds for seven gates spread over the die, so each gate stands by its macro, takes the feed whose driver is
# nearest, and a buffer at that driver drives the wire to it.
set macro_gates_per_feed 2
set macro_feed_buffer BUFx12f_ASAP7_75t_SL
