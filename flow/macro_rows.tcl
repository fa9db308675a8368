# NORTH MACRO ROW
# Feature macros face each other across a channel, the weight macros face each other across the MAC channel,
# and the skip and second-level macros face the back of u_wmem0. Backs that meet are kept two halos apart.
set row_width [expr {$width(u_feat0) + $pin_channel + $width(u_feat1) + 2 * $macro_halo + $width(u_wmem1) \
  + $mac_channel + $width(u_wmem0)}]
set east_stack [expr {$row_width + $pin_channel + $width(u_skip) <= $core_width}]
# Room to spare widens the feature channel and the channel east of u_wmem0, or the MAC channel once u_skip and
# u_level2 have left the row.
if {$east_stack} {
  set spare [expr {$core_width - $row_width - $pin_channel - $width(u_skip)}]
  set feat_channel [expr {$pin_channel + $spare / 2}]
} else {
  puts "north row: [format %.2f [expr {$row_width + $pin_channel + $width(u_skip)}]] um does not fit, so u_skip and u_level2 move down the east edge"
  set spare [expr {$core_width - $row_width}]
  if {[info exists feature_channel]} {
    # A feature channel of fixed width leaves all the room to spare to the MAC channel.
    set feat_channel $feature_channel
    set mac_channel [expr {$mac_channel + $spare + $pin_channel - $feature_channel}]
  } else {
    set feat_channel [expr {$pin_channel + $spare / 2}]
    set mac_channel [expr {$mac_channel + $spare / 2}]
  }
}
puts [format "channels: feature %.3f um, MAC %.3f um" $feat_channel $mac_channel]
set place(u_feat0) [list $x0 [expr {$y1 - $height(u_feat0)}] MY]
set x [expr {$x0 + $width(u_feat0) + $feat_channel}]
set place(u_feat1) [list $x [expr {$y1 - $height(u_feat1)}] R0]
set x [expr {$x + $width(u_feat1) + 2 * $macro_halo}]
set place(u_wmem1) [list $x [expr {$y1 - $height(u_wmem1)}] MY]
set x [expr {$x + $width(u_wmem1) + $mac_channel}]
set place(u_wmem0) [list $x [expr {$y1 - $height(u_wmem0)}] R0]
set x [expr {$x1 - $width(u_skip)}]
if {$east_stack} {
  set top $y1
} else {
  set top [expr {$y1 - $height(u_wmem0) - 2 * $macro_halo}]
}
set place(u_skip) [list $x [expr {$top - $height(u_skip)}] R0]
set place(u_level2) [list $x [expr {$top - $height(u_skip) - 2 * $macro_halo - $height(u_level2)}] R0]

# SOUTH MAP PAIR
# The blend maps face each other across a channel at the middle of the south edge.
set middle [expr {($x0 + $x1) / 2}]
set place(u_map0) [list [expr {$middle - $pin_channel / 2 - $width(u_map0)}] $y0 MY]
set place(u_map1) [list [expr {$middle + $pin_channel / 2}] $y0 R0]

# A short east edge leaves no room below u_skip, so u_level2 then stands on the south edge east of u_map1, its pins
# facing the back of u_map1 across a pin channel.
if {[info exists level2_edge] && $level2_edge eq "south"} {
  set place(u_level2) [list [expr {$middle + $pin_channel / 2 + $width(u_map1) + $pin_channel}] $y0 R0]
}
