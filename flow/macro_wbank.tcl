# WEIGHT MACRO
# Flush with the north and east core edges, so that its read-data pins face west at mid-height, toward the middle
# of the die, with the column slices in front of them.
set place(u_wmem) [list [expr {$x1 - $width(u_wmem)}] [expr {$y1 - $height(u_wmem)}] R0]

# FEATURE PAIR
# As in release 1.0, facing each other across the feature channel at the north-west corner, above the guide pins.
set place(u_feat0) [list $x0 [expr {$y1 - $height(u_feat0)}] MY]
set x [expr {$x0 + $width(u_feat0) + $feature_channel}]
set place(u_feat1) [list $x [expr {$y1 - $height(u_feat1)}] R0]

# SKIP AND SECOND LEVEL
# Where release 1.0's second weight macro stood, one above the other, with their pins facing east toward the
# feature mux and the write-back. The back of u_skip meets the back of u_feat1 two halos apart.
set x [expr {$x + $width(u_feat1) + 2 * $macro_halo}]
set place(u_skip) [list $x [expr {$y1 - $height(u_skip)}] MY]
set place(u_level2) [list $x [expr {$y1 - $height(u_skip) - 2 * $macro_halo - $height(u_level2)}] MY]

# SOUTH MAP PAIR
# As in release 1.0, facing each other across a channel at the middle of the south edge.
set middle [expr {($x0 + $x1) / 2}]
set place(u_map0) [list [expr {$middle - $pin_channel / 2 - $width(u_map0)}] $y0 MY]
set place(u_map1) [list [expr {$middle + $pin_channel / 2}] $y0 R0]
