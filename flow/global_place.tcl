source $::env(FLOW_SETTINGS)
source flow/views.tcl
read_db $::env(FLOW_DIR)/1_4_slices.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports

# MAC CHANNEL SCREEN
# The weight macros' read data crosses the channel in the band of their read-data pins, beside the fixed column
# slices. A density cap on that band keeps the product logic south of it and leaves the tracks to the read data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_inst([lindex [split [$inst getName] ./] 0]) $inst
  }
}
set west [expr {[[$macro_inst(u_wmem1) getBBox] xMax] / double($dbu) + $macro_halo}]
set east [expr {[[$macro_inst(u_wmem0) getBBox] xMin] / double($dbu) - $macro_halo}]
set low [expr {[[[$macro_inst(u_wmem0) findITerm {rd_out[0]}] getBBox] yMin] / double($dbu)}]
set high [expr {[[[$macro_inst(u_wmem0) findITerm {rd_out[255]}] getBBox] yMax] / double($dbu)}]
set screens {}
lappend screens [create_blockage -region [list $west [expr {$low - $mac_band_margin}] $east [expr {$high + $mac_band_margin}]] \
  -max_density [expr {round(100 * $mac_band_density)}]]

# HOLD ROOM AT MACRO INPUTS
# The macros need about 50 ps of hold at every input, which the hold repair meets with a few buffers an input.
# A screen along each macro's span of input pins leaves room for them next to the pins, sized by the input count.
set hold_buffer_area [expr {[[[ord::get_db] findMaster $hold_buffer_cell] getWidth] * \
  double([[[ord::get_db] findMaster $hold_buffer_cell] getHeight]) / $dbu / $dbu}]
foreach wrapper [lsort [array names macro_inst]] {
  set inst $macro_inst($wrapper)
  set box [$inst getBBox]
  set inputs 0
  set low [$box yMax]
  set high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin yMin])}]
    set high [expr {max($high, [$pin yMax])}]
    set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? "west" : "east"}]
    incr inputs
  }
  set low [expr {$low / double($dbu)}]
  set high [expr {$high / double($dbu)}]
  set room [expr {$hold_buffers_per_input * $inputs * $hold_buffer_area}]
  set depth [expr {max($macro_halo, $room / ($high - $low) / (1.0 - $hold_room_density))}]
  if {$edge eq "west"} {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x0 [expr {$x1 - $depth}]
  } else {
    set x0 [expr {[$box xMax] / double($dbu)}]
    set x1 [expr {$x0 + $depth}]
  }
  lappend screens [create_blockage -region [list $x0 $low $x1 $high] -max_density [expr {round(100 * $hold_room_density)}]]
  puts [format "hold room: %s, %d inputs, %.1f um2 in %.2f x %.2f um on its %s edge" $wrapper $inputs $room $depth \
    [expr {$high - $low}] $edge]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# The screens serve global placement only. The placement check counts fixed cells under them as faults, and the
# room that they leave stays free for later buffers.
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

# SPARE CELLS
if {[info exists spare_pitch]} {
  source flow/spares.tcl
}

write_db $::env(FLOW_DIR)/2_1_global.odb
